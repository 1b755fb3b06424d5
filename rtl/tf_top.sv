// ============================================================================
// tf_top.sv
// Track fitter top level
// ============================================================================

module tf_top (
  input  logic        clk_main,
  input  logic        rst_main_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        clk_test,
  input  logic        rst_test_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        hit_valid_0,
  input  logic [31:0] hit_data_0,
  input  logic        hit_valid_1,
  input  logic [31:0] hit_data_1,
  input  logic        hit_valid_2,
  input  logic [31:0] hit_data_2,
  input  logic        hit_valid_3,
  input  logic [31:0] hit_data_3,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        seg_valid,
  output logic [63:0] seg_data,
  input  logic        seg_ready,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,

  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // ==========================================================================
  // Link depth
  // ==========================================================================

  // Every link between the north strip and an engine has this many register
  // stages each way. The longest, from the register file to E3 by way of the
  // west strip, is about 10 mm, so four stages give five hops of about 2 mm.
  localparam int LINK_STAGES = 4;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       clk_main_root;
  logic       clk_cfg_root;
  logic       clk_test_root;
  logic [3:0] engine_clk;
  logic [3:0] engine_gate_open;
  logic [3:0] gate_request;
  // Assertions read the synchronized resets as plain enables.
  /* verilator lint_off SYNCASYNCNET */
  logic       rst_north_sync_n;
  logic [3:0] link_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic       rst_cfg_sync_n;
  logic       rst_test_sync_n;

  tf_clk_rst u_clk_rst (
    .clk_main         (clk_main),
    .clk_cfg          (clk_cfg),
    .clk_test         (clk_test),
    .rst_main_n       (rst_main_n),
    .rst_cfg_n        (rst_cfg_n),
    .rst_test_n       (rst_test_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .engine_open      (gate_request),
    .clk_main_root    (clk_main_root),
    .clk_cfg_root     (clk_cfg_root),
    .clk_test_root    (clk_test_root),
    .engine_clk       (engine_clk),
    .engine_gate_open (engine_gate_open),
    .rst_north_sync_n (rst_north_sync_n),
    .link_rst_n       (link_rst_n),
    .rst_cfg_sync_n   (rst_cfg_sync_n),
    .rst_test_sync_n  (rst_test_sync_n)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  tf_cfg_port u_cfg_port (
    .clk_cfg    (clk_cfg_root),
    .rst_cfg_n  (rst_cfg_sync_n),
    .clk_main   (clk_main_root),
    .rst_main_n (rst_north_sync_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_ack    (cfg_ack),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // ==========================================================================
  // Test access port
  // ==========================================================================

  logic       bist_start_request;
  logic [7:0] bist_status;

  tf_tap u_tap (
    .clk_test           (clk_test_root),
    .rst_test_n         (rst_test_sync_n),
    .tap_tms            (tap_tms),
    .tap_tdi            (tap_tdi),
    .tap_tdo            (tap_tdo),
    .bist_start_request (bist_start_request),
    .bist_status        (bist_status)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic         bist_start;
  logic         bist_stop;
  logic         bist_idle;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_fail;
  logic         bist_en;
  logic         bist_req;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic [127:0] bist_rdata;
  logic [3:0]   engine_bist_run;
  logic [3:0]   engine_bist_done;
  logic [3:0]   engine_bist_fail;
  logic         bist_clear;
  logic         bist_active;

  tf_mbist #(
    .N_MACROS  (4),
    .TP_MASK   (0),
    .N_ENGINES (4)
  ) u_mbist (
    .clk         (clk_main_root),
    .rst_n       (rst_north_sync_n),
    .start       (bist_start),
    .intake_stop (bist_stop),
    .idle        (bist_idle),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail),
    .bist_en     (bist_en),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    /* verilator lint_off PINCONNECTEMPTY */
    .bist_port_b (),
    /* verilator lint_on PINCONNECTEMPTY */
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .rdata       (bist_rdata),
    .engine_run  (engine_bist_run),
    .engine_done (engine_bist_done),
    .engine_fail (engine_bist_fail),
    .clear       (bist_clear)
  );

  assign bist_active = bist_stop || bist_busy;

  // ==========================================================================
  // Hit ports
  // ==========================================================================

  // Each stream has a register of its own at its pins, ahead of the hop to
  // its calibration SRAM. Bits 31:24 are not used beyond this point.
  logic [3:0]        hit_valid;
  logic [3:0][23:0]  hit_data;
  logic [3:0]        port_valid;
  logic [3:0][23:0]  port_data;

  assign hit_valid = {hit_valid_3, hit_valid_2, hit_valid_1, hit_valid_0};
  assign hit_data  = {hit_data_3[23:0], hit_data_2[23:0], hit_data_1[23:0], hit_data_0[23:0]};

  for (genvar s = 0; s < 4; s++) begin : g_hit_port
    tf_pipeline #(
      .STAGES (1),
      .FLAGS  (1),
      .WIDTH  (24)
    ) u_port (
      .clk       (clk_main_root),
      .rst_n     (rst_north_sync_n),
      .in_flags  (hit_valid[s]),
      .in_data   (hit_data[s]),
      .out_flags (port_valid[s]),
      .out_data  (port_data[s])
    );
  end

  // ==========================================================================
  // Calibration
  // ==========================================================================

  logic              intake_run;
  logic [15:0]       window;

  logic [3:0]        cal_req;
  logic              cal_we;
  logic [7:0]        cal_addr;
  logic [31:0]       cal_wdata;
  logic [3:0]        cal_ack;
  logic [3:0][31:0]  cal_rdata;

  logic [3:0]        calib_valid;
  logic [3:0][2:0]   calib_layer;
  logic [3:0][6:0]   calib_wire;
  logic [3:0][15:0]  calib_time;
  logic [3:0]        calib_parity;
  logic [3:0]        calib_busy;

  logic [3:0]        event_seen;
  logic [3:0]        event_stopped;
  logic [3:0]        event_conflict;
  logic [3:0]        event_masked;

  for (genvar s = 0; s < 4; s++) begin : g_calib
    tf_calib #(
      .STREAM (2'(s))
    ) u_calib (
      .clk            (clk_main_root),
      .rst_n          (rst_north_sync_n),
      .hit_valid      (port_valid[s]),
      .hit_data       ({8'd0, port_data[s]}),
      .intake_run     (intake_run),
      .window         (window[3:0]),
      .clear          (bist_clear),
      .cal_req        (cal_req[s]),
      .cal_we         (cal_we),
      .cal_addr       (cal_addr),
      .cal_wdata      (cal_wdata),
      .cal_ack        (cal_ack[s]),
      .cal_rdata      (cal_rdata[s]),
      .out_valid      (calib_valid[s]),
      .out_layer      (calib_layer[s]),
      .out_wire       (calib_wire[s]),
      .out_time       (calib_time[s]),
      .out_parity     (calib_parity[s]),
      .event_seen     (event_seen[s]),
      .event_stopped  (event_stopped[s]),
      .event_conflict (event_conflict[s]),
      .event_masked   (event_masked[s]),
      .busy           (calib_busy[s]),
      .bist_en        (bist_en),
      .bist_req       (bist_req),
      .bist_we        (bist_we),
      .bist_addr      (bist_addr),
      .bist_data      (bist_data),
      .sram_rdata     (bist_rdata[32*s +: 32])
    );
  end

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  logic             run;
  logic [3:0]       gate_open;
  logic [3:0]       dispatch_wake;
  logic             dispatch_empty;
  logic [3:0]       event_overflow;

  logic [3:0]       eng_hit_valid;
  logic [3:0]       eng_hit_tick;
  logic [3:0][2:0]  eng_hit_layer;
  logic [3:0][5:0]  eng_hit_wire;
  logic [3:0][15:0] eng_hit_time;

  tf_dispatch #(
    .LINK_STAGES (LINK_STAGES)
  ) u_dispatch (
    .clk            (clk_main_root),
    .rst_n          (rst_north_sync_n),
    .in_valid       (calib_valid),
    .in_layer       (calib_layer),
    .in_wire        (calib_wire),
    .in_time        (calib_time),
    .in_parity      (calib_parity),
    .run            (run),
    .bist_stop      (bist_stop),
    .intake_run     (intake_run),
    .window         (window),
    .gate_open      (gate_open),
    .engine_wake    (dispatch_wake),
    .empty          (dispatch_empty),
    .eng_hit_valid  (eng_hit_valid),
    .eng_hit_tick   (eng_hit_tick),
    .eng_hit_layer  (eng_hit_layer),
    .eng_hit_wire   (eng_hit_wire),
    .eng_hit_time   (eng_hit_time),
    .event_overflow (event_overflow)
  );

  // ==========================================================================
  // Engine links
  // ==========================================================================

  // Signals named pin_* are at the engine's pins, and the rest at the units
  // in the north strip. E0 and E3 reach the north strip through the west
  // strip, where the placer spreads their stages.
  logic             par_we;
  logic [3:0]       par_addr;
  logic [15:0]      par_data;
  logic [3:0]       sts_req;
  logic [3:0]       sts_addr;
  logic             engine_clear;
  logic [3:0]       open_request;

  logic [3:0]       pin_hit_valid;
  logic [3:0]       pin_hit_tick;
  logic [3:0][2:0]  pin_hit_layer;
  logic [3:0][5:0]  pin_hit_wire;
  logic [3:0][15:0] pin_hit_time;
  logic [3:0]       pin_par_we;
  logic [3:0][3:0]  pin_par_addr;
  logic [3:0][15:0] pin_par_data;
  logic [3:0]       pin_sts_req;
  logic [3:0][3:0]  pin_sts_addr;
  logic [3:0]       pin_bist_run;
  logic [3:0]       pin_clear;

  logic [3:0]       pin_seg_valid;
  logic [3:0]       pin_seg_eow;
  logic [3:0]       pin_seg_last;
  logic [3:0][15:0] pin_seg_data;
  logic [3:0][15:0] pin_sts_data;
  logic [3:0]       pin_sts_ack;
  logic [3:0]       pin_bist_done;
  logic [3:0]       pin_bist_fail;
  logic [3:0]       pin_busy;

  logic [3:0]       eng_seg_valid;
  logic [3:0]       eng_seg_eow;
  logic [3:0]       eng_seg_last;
  logic [3:0][15:0] eng_seg_data;
  logic [3:0][15:0] eng_sts_data;
  logic [3:0]       eng_sts_ack;
  logic [3:0]       eng_bist_done;
  logic [3:0]       eng_bist_fail;
  logic [3:0]       eng_busy;

  for (genvar k = 0; k < 4; k++) begin : g_link

    // The gate's open request enters the hit link in the cycle in which the
    // dispatcher decides to send, one cycle ahead of the transfer, so the
    // enable flop beside the gate holds it while the transfer is at the pins.
    tf_pipeline #(
      .STAGES     (LINK_STAGES),
      .FLAGS      (4),
      .FLAG_RESET (4'b1000),
      .WIDTH      (26)
    ) u_hit_link (
      .clk       (clk_main_root),
      .rst_n     (link_rst_n[k]),
      .in_flags  ({open_request[k], engine_clear, engine_bist_run[k], eng_hit_valid[k]}),
      .in_data   ({eng_hit_tick[k], eng_hit_layer[k], eng_hit_wire[k], eng_hit_time[k]}),
      .out_flags ({gate_request[k], pin_clear[k], pin_bist_run[k], pin_hit_valid[k]}),
      .out_data  ({pin_hit_tick[k], pin_hit_layer[k], pin_hit_wire[k], pin_hit_time[k]})
    );

    tf_pipeline #(
      .STAGES (LINK_STAGES),
      .FLAGS  (1),
      .WIDTH  (20)
    ) u_param_link (
      .clk       (clk_main_root),
      .rst_n     (link_rst_n[k]),
      .in_flags  (par_we),
      .in_data   ({par_addr, par_data}),
      .out_flags (pin_par_we[k]),
      .out_data  ({pin_par_addr[k], pin_par_data[k]})
    );

    tf_pipeline #(
      .STAGES (LINK_STAGES),
      .FLAGS  (1),
      .WIDTH  (4)
    ) u_request_link (
      .clk       (clk_main_root),
      .rst_n     (link_rst_n[k]),
      .in_flags  (sts_req[k]),
      .in_data   (sts_addr),
      .out_flags (pin_sts_req[k]),
      .out_data  (pin_sts_addr[k])
    );

    tf_pipeline #(
      .STAGES (LINK_STAGES),
      .FLAGS  (1),
      .WIDTH  (18)
    ) u_segment_link (
      .clk       (clk_main_root),
      .rst_n     (link_rst_n[k]),
      .in_flags  (pin_seg_valid[k]),
      .in_data   ({pin_seg_eow[k], pin_seg_last[k], pin_seg_data[k]}),
      .out_flags (eng_seg_valid[k]),
      .out_data  ({eng_seg_eow[k], eng_seg_last[k], eng_seg_data[k]})
    );

    tf_pipeline #(
      .STAGES (LINK_STAGES),
      .FLAGS  (4),
      .WIDTH  (16)
    ) u_reply_link (
      .clk       (clk_main_root),
      .rst_n     (link_rst_n[k]),
      .in_flags  ({pin_busy[k], pin_bist_fail[k], pin_bist_done[k], pin_sts_ack[k]}),
      .in_data   (pin_sts_data[k]),
      .out_flags ({eng_busy[k], eng_bist_fail[k], eng_bist_done[k], eng_sts_ack[k]}),
      .out_data  (eng_sts_data[k])
    );

  end

  // ==========================================================================
  // Engines
  // ==========================================================================

  tf_engine u_engine0 (
    .clk_main   (engine_clk[0]),
    .rst_main_n (rst_main_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .hit_valid  (pin_hit_valid[0]),
    .hit_tick   (pin_hit_tick[0]),
    .hit_layer  (pin_hit_layer[0]),
    .hit_wire   (pin_hit_wire[0]),
    .hit_time   (pin_hit_time[0]),
    .seg_valid  (pin_seg_valid[0]),
    .seg_eow    (pin_seg_eow[0]),
    .seg_last   (pin_seg_last[0]),
    .seg_data   (pin_seg_data[0]),
    .par_we     (pin_par_we[0]),
    .par_addr   (pin_par_addr[0]),
    .par_data   (pin_par_data[0]),
    .sts_req    (pin_sts_req[0]),
    .sts_addr   (pin_sts_addr[0]),
    .sts_data   (pin_sts_data[0]),
    .sts_ack    (pin_sts_ack[0]),
    .bist_run   (pin_bist_run[0]),
    .bist_done  (pin_bist_done[0]),
    .bist_fail  (pin_bist_fail[0]),
    .eng_busy   (pin_busy[0]),
    .eng_clear  (pin_clear[0])
  );

  tf_engine u_engine1 (
    .clk_main   (engine_clk[1]),
    .rst_main_n (rst_main_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .hit_valid  (pin_hit_valid[1]),
    .hit_tick   (pin_hit_tick[1]),
    .hit_layer  (pin_hit_layer[1]),
    .hit_wire   (pin_hit_wire[1]),
    .hit_time   (pin_hit_time[1]),
    .seg_valid  (pin_seg_valid[1]),
    .seg_eow    (pin_seg_eow[1]),
    .seg_last   (pin_seg_last[1]),
    .seg_data   (pin_seg_data[1]),
    .par_we     (pin_par_we[1]),
    .par_addr   (pin_par_addr[1]),
    .par_data   (pin_par_data[1]),
    .sts_req    (pin_sts_req[1]),
    .sts_addr   (pin_sts_addr[1]),
    .sts_data   (pin_sts_data[1]),
    .sts_ack    (pin_sts_ack[1]),
    .bist_run   (pin_bist_run[1]),
    .bist_done  (pin_bist_done[1]),
    .bist_fail  (pin_bist_fail[1]),
    .eng_busy   (pin_busy[1]),
    .eng_clear  (pin_clear[1])
  );

  tf_engine u_engine2 (
    .clk_main   (engine_clk[2]),
    .rst_main_n (rst_main_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .hit_valid  (pin_hit_valid[2]),
    .hit_tick   (pin_hit_tick[2]),
    .hit_layer  (pin_hit_layer[2]),
    .hit_wire   (pin_hit_wire[2]),
    .hit_time   (pin_hit_time[2]),
    .seg_valid  (pin_seg_valid[2]),
    .seg_eow    (pin_seg_eow[2]),
    .seg_last   (pin_seg_last[2]),
    .seg_data   (pin_seg_data[2]),
    .par_we     (pin_par_we[2]),
    .par_addr   (pin_par_addr[2]),
    .par_data   (pin_par_data[2]),
    .sts_req    (pin_sts_req[2]),
    .sts_addr   (pin_sts_addr[2]),
    .sts_data   (pin_sts_data[2]),
    .sts_ack    (pin_sts_ack[2]),
    .bist_run   (pin_bist_run[2]),
    .bist_done  (pin_bist_done[2]),
    .bist_fail  (pin_bist_fail[2]),
    .eng_busy   (pin_busy[2]),
    .eng_clear  (pin_clear[2])
  );

  tf_engine u_engine3 (
    .clk_main   (engine_clk[3]),
    .rst_main_n (rst_main_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .hit_valid  (pin_hit_valid[3]),
    .hit_tick   (pin_hit_tick[3]),
    .hit_layer  (pin_hit_layer[3]),
    .hit_wire   (pin_hit_wire[3]),
    .hit_time   (pin_hit_time[3]),
    .seg_valid  (pin_seg_valid[3]),
    .seg_eow    (pin_seg_eow[3]),
    .seg_last   (pin_seg_last[3]),
    .seg_data   (pin_seg_data[3]),
    .par_we     (pin_par_we[3]),
    .par_addr   (pin_par_addr[3]),
    .par_data   (pin_par_data[3]),
    .sts_req    (pin_sts_req[3]),
    .sts_addr   (pin_sts_addr[3]),
    .sts_data   (pin_sts_data[3]),
    .sts_ack    (pin_sts_ack[3]),
    .bist_run   (pin_bist_run[3]),
    .bist_done  (pin_bist_done[3]),
    .bist_fail  (pin_bist_fail[3]),
    .eng_busy   (pin_busy[3]),
    .eng_clear  (pin_clear[3])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[19:16] = 4'd0;

  // ==========================================================================
  // Engine returns
  // ==========================================================================

  logic [3:0]       engine_busy;
  logic [3:0]       sts_ack;
  logic [3:0][15:0] sts_data;

  always_ff @(posedge clk_main_root or negedge rst_north_sync_n) begin
    if (!rst_north_sync_n) begin
      engine_busy      <= '0;
      engine_bist_done <= '0;
      engine_bist_fail <= '0;
      sts_ack          <= '0;
      engine_clear     <= 1'b0;
    end else begin
      engine_busy      <= eng_busy;
      engine_bist_done <= eng_bist_done;
      engine_bist_fail <= eng_bist_fail;
      sts_ack          <= eng_sts_ack;
      engine_clear     <= bist_clear;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_status
    always_ff @(posedge clk_main_root) begin
      if (eng_sts_ack[k]) sts_data[k] <= eng_sts_data[k];
    end
  end

  // ==========================================================================
  // Engine clock gates
  // ==========================================================================

  // The dispatcher and the register file send to an engine only while
  // gate_open, the open request one cycle late, is high. The links delay
  // requests and transfers alike, so the gate passes the edge that loads
  // each transfer.
  logic [3:0] regs_request;

  assign open_request = dispatch_wake | regs_request | engine_busy | {4{bist_active}};

  always_ff @(posedge clk_main_root or negedge rst_north_sync_n) begin
    if (!rst_north_sync_n) begin
      gate_open <= '0;
    end else begin
      gate_open <= open_request;
    end
  end

  // ==========================================================================
  // BIST idle
  // ==========================================================================

  // An engine's busy flag comes back a round trip after the last transfer
  // that set it, so the engines count as idle only once everything else has
  // been quiet for longer than that.
  localparam int QUIET_CYCLES = 2 * LINK_STAGES + 4;
  localparam int QUIET_WIDTH  = $clog2(QUIET_CYCLES + 1);

  logic                   quiet;
  logic [QUIET_WIDTH-1:0] quiet_count;

  assign quiet     = dispatch_empty && calib_busy == 4'd0 && engine_busy == 4'd0;
  assign bist_idle = quiet && quiet_count == '0;

  always_ff @(posedge clk_main_root or negedge rst_north_sync_n) begin
    if (!rst_north_sync_n) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= QUIET_WIDTH'(QUIET_CYCLES);
    end else if (quiet_count != '0) begin
      quiet_count <= quiet_count - 1'b1;
    end
  end

  // ==========================================================================
  // Merge and link
  // ==========================================================================

  logic       event_out;
  logic       event_duplicate;
  logic [2:0] event_dropped;

  tf_merge u_merge (
    .clk             (clk_main_root),
    .rst_n           (rst_north_sync_n),
    .eng_seg_valid   (eng_seg_valid),
    .eng_seg_last    (eng_seg_last),
    .eng_seg_eow     (eng_seg_eow),
    .eng_seg_data    (eng_seg_data),
    .par_we          (par_we),
    .par_addr        (par_addr),
    .par_data        (par_data),
    .seg_valid       (seg_valid),
    .seg_data        (seg_data),
    .seg_ready       (seg_ready),
    .event_out       (event_out),
    .event_duplicate (event_duplicate),
    .event_dropped   (event_dropped)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  tf_regs #(
    .LINK_STAGES (LINK_STAGES)
  ) u_regs (
    .clk                (clk_main_root),
    .rst_n              (rst_north_sync_n),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .cal_req            (cal_req),
    .cal_we             (cal_we),
    .cal_addr           (cal_addr),
    .cal_wdata          (cal_wdata),
    .cal_ack            (cal_ack),
    .cal_rdata          (cal_rdata),
    .par_we             (par_we),
    .par_addr           (par_addr),
    .par_data           (par_data),
    .sts_req            (sts_req),
    .sts_addr           (sts_addr),
    .sts_ack            (sts_ack),
    .sts_data           (sts_data),
    .gate_open          (gate_open),
    .engine_request     (regs_request),
    .run                (run),
    .window             (window),
    .event_seen         (event_seen),
    .event_masked       (event_masked),
    .event_conflict     (event_conflict),
    .event_stopped      (event_stopped),
    .event_overflow     (event_overflow),
    .event_out          (event_out),
    .event_duplicate    (event_duplicate),
    .event_dropped      (event_dropped),
    .bist_start_request (bist_start_request),
    .bist_start         (bist_start),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_stop          (bist_stop),
    .bist_en            (bist_en),
    .bist_clear         (bist_clear),
    .engine_busy        (engine_busy),
    .engine_bist_done   (engine_bist_done),
    .engine_bist_fail   (engine_bist_fail),
    .bist_status        (bist_status)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The enable flop's value in a cycle decides whether the engine sees the
  // edge that ends it.
  always_ff @(posedge clk_main_root) begin
    for (int k = 0; k < 4; k++) begin
      if (link_rst_n[k] && !test_mode) begin
        assert (engine_gate_open[k] || !(pin_hit_valid[k] || pin_par_we[k] || pin_sts_req[k] || pin_clear[k]))
          else $error("transfer to engine %0d while its clock gate is shut", k);
        assert (engine_gate_open[k] || !(pin_seg_valid[k] || pin_sts_ack[k]))
          else $error("reply of engine %0d held by its shut clock gate", k);
      end
    end
  end

endmodule
