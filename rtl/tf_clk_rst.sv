// ============================================================================
// tf_clk_rst.sv
// Clock roots, engine clock gates and reset synchronizers
// ============================================================================

module tf_clk_rst (
  input  logic       clk_main,
  input  logic       clk_cfg,
  input  logic       clk_test,
  input  logic       rst_main_n,
  input  logic       rst_cfg_n,
  input  logic       rst_test_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] engine_open,

  output logic       clk_main_root,
  output logic       clk_cfg_root,
  output logic       clk_test_root,
  output logic [3:0] engine_clk,
  output logic [3:0] engine_gate_open,
  output logic       rst_north_sync_n,
  output logic [3:0] link_rst_n,
  output logic       rst_cfg_sync_n,
  output logic       rst_test_sync_n
);

  // ==========================================================================
  // Clock roots
  // ==========================================================================

  tf_clock_mux u_main_mux (
    .clk0    (clk_main),
    .clk1    (clk_test),
    .select  (test_mode),
    .clk_out (clk_main_root)
  );

  tf_clock_mux u_cfg_mux (
    .clk0    (clk_cfg),
    .clk1    (clk_test),
    .select  (test_mode),
    .clk_out (clk_cfg_root)
  );

  assign clk_test_root = clk_test;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  // The main reset is released in each strip by its own synchronizer, so
  // that no release has to cross the die within a cycle.
  logic rst_south_sync_n;

  tf_reset_sync u_north_reset (
    .clk       (clk_main_root),
    .rst_n_in  (rst_main_n),
    .test_mode (test_mode),
    .rst_n_out (rst_north_sync_n)
  );

  tf_reset_sync u_south_reset (
    .clk       (clk_main_root),
    .rst_n_in  (rst_main_n),
    .test_mode (test_mode),
    .rst_n_out (rst_south_sync_n)
  );

  tf_reset_sync u_cfg_reset (
    .clk       (clk_cfg_root),
    .rst_n_in  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n_out (rst_cfg_sync_n)
  );

  tf_reset_sync u_test_reset (
    .clk       (clk_test_root),
    .rst_n_in  (rst_test_n),
    .test_mode (test_mode),
    .rst_n_out (rst_test_sync_n)
  );

  // ==========================================================================
  // Engine clock gates
  // ==========================================================================

  // E1 and E2 face the north strip, E0 and E3 the south strip. Each gate's
  // enable flop and its link stages are released with the strip it sits in.
  localparam logic [3:0] SOUTH_ENGINES = 4'b1001;

  // Keeps every engine clocked through reset and for 16 cycles after release
  logic [4:0] north_warmup_count;
  logic [4:0] south_warmup_count;
  logic       north_warmup;
  logic       south_warmup;
  logic       test_enable;

  assign north_warmup = !north_warmup_count[4];
  assign south_warmup = !south_warmup_count[4];
  assign test_enable  = scan_en | test_mode;

  always_ff @(posedge clk_main_root or negedge rst_north_sync_n) begin
    if (!rst_north_sync_n) begin
      north_warmup_count <= 5'd0;
    end else if (north_warmup) begin
      north_warmup_count <= north_warmup_count + 5'd1;
    end
  end

  always_ff @(posedge clk_main_root or negedge rst_south_sync_n) begin
    if (!rst_south_sync_n) begin
      south_warmup_count <= 5'd0;
    end else if (south_warmup) begin
      south_warmup_count <= south_warmup_count + 5'd1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_engine_gate

    logic warmup;
    logic enable;

    assign link_rst_n[k]       = SOUTH_ENGINES[k] ? rst_south_sync_n : rst_north_sync_n;
    assign warmup              = SOUTH_ENGINES[k] ? south_warmup : north_warmup;
    assign engine_gate_open[k] = enable;

    always_ff @(posedge clk_main_root or negedge link_rst_n[k]) begin
      if (!link_rst_n[k]) begin
        enable <= 1'b1;
      end else begin
        enable <= engine_open[k] | test_enable | warmup;
      end
    end

    tf_clock_gate u_gate (
      .clk         (clk_main_root),
      .enable      (enable),
      .test_enable (test_enable),
      .gclk        (engine_clk[k])
    );

  end

endmodule
