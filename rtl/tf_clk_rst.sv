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
  input  logic       bist_active,

  output logic       clk_main_root,
  output logic       clk_cfg_root,
  output logic       clk_test_root,
  output logic [3:0] engine_clk,
  output logic       rst_main_sync_n,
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

  tf_reset_sync u_main_reset (
    .clk       (clk_main_root),
    .rst_n_in  (rst_main_n),
    .test_mode (test_mode),
    .rst_n_out (rst_main_sync_n)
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

  // Keeps every engine clocked through reset and for 16 cycles after release
  logic [4:0] warmup_count;
  logic       warmup;
  logic       test_enable;
  logic [3:0] gate_open;

  assign warmup      = !warmup_count[4];
  assign test_enable = scan_en | test_mode;

  always_ff @(posedge clk_main_root or negedge rst_main_sync_n) begin
    if (!rst_main_sync_n) begin
      warmup_count <= 5'd0;
    end else if (warmup) begin
      warmup_count <= warmup_count + 5'd1;
    end
  end

  always_ff @(posedge clk_main_root or negedge rst_main_sync_n) begin
    if (!rst_main_sync_n) begin
      gate_open <= 4'hF;
    end else begin
      gate_open <= engine_open | {4{bist_active | test_enable | warmup}};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_engine_gate
    tf_clock_gate u_gate (
      .clk         (clk_main_root),
      .enable      (gate_open[k]),
      .test_enable (test_enable),
      .gclk        (engine_clk[k])
    );
  end

endmodule
