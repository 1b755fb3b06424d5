// ============================================================================
// tf_mbist_tb.sv
// Unit bench of March C- on the kit SRAM models
// ============================================================================

`timescale 1ns/1ps

module tf_mbist_tb;

  localparam int N_ENGINES = 2;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic idle  = 1'b0;

  always #3.125 clk = ~clk;

  int cycle       = 0;
  int start_cycle = 0;

  initial begin
    #300000;
    $error("watchdog expired");
    $finish;
  end

  // ==========================================================================
  // Top-level sequencer with its own two macros
  // ==========================================================================

  logic                 intake_stop;
  logic                 busy;
  logic                 done;
  logic                 fail;
  logic                 bist_en;
  logic                 bist_req;
  logic                 bist_we;
  logic                 bist_port_b;
  logic [7:0]           bist_addr;
  logic                 bist_data;
  logic [63:0]          top_rdata;
  logic [N_ENGINES-1:0] engine_run;
  logic [N_ENGINES-1:0] engine_done;
  logic [N_ENGINES-1:0] engine_fail;
  logic                 clear;

  tf_mbist #(
    .N_MACROS  (2),
    .TP_MASK   (2'b10),
    .N_ENGINES (N_ENGINES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .intake_stop (intake_stop),
    .idle        (idle),
    .busy        (busy),
    .done        (done),
    .fail        (fail),
    .bist_en     (bist_en),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .rdata       (top_rdata),
    .engine_run  (engine_run),
    .engine_done (engine_done),
    .engine_fail (engine_fail),
    .clear       (clear)
  );

  tf_sram_sp u_top_sp (
    .clk       (clk),
    .rst_n     (rst_n),
    .req       (1'b0),
    .we        (1'b0),
    .addr      (8'd0),
    .wdata     (32'd0),
    .wmask     (32'd0),
    .rdata     (top_rdata[31:0]),
    .bist_en   (bist_en),
    .bist_req  (bist_req),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  tf_sram_tp u_top_tp (
    .clk         (clk),
    .rst_n       (rst_n),
    .rd_req      (1'b0),
    .rd_addr     (8'd0),
    .rdata       (top_rdata[63:32]),
    .wr_req      (1'b0),
    .wr_addr     (8'd0),
    .wr_data     (32'd0),
    .wr_mask     (32'd0),
    .bist_en     (bist_en),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_port_b (bist_port_b)
  );

  // ==========================================================================
  // Engines, each with its own sequencer and two macros
  // ==========================================================================

  // Registered at both sides of the boundary, as in the partitions. An
  // engine's results can be held back from the top for a number of cycles
  // after the start, which makes it slow or, with a huge delay, dead.
  logic [N_ENGINES-1:0] run_q;
  logic [N_ENGINES-1:0] engine_done_raw;
  logic [N_ENGINES-1:0] engine_fail_raw;
  logic [N_ENGINES-1:0] engine_visible;
  int                   result_delay [N_ENGINES];

  always_comb begin
    for (int k = 0; k < N_ENGINES; k++) begin
      engine_visible[k] = cycle - start_cycle >= result_delay[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q       <= '0;
      engine_done <= '0;
      engine_fail <= '0;
    end else begin
      run_q       <= engine_run;
      engine_done <= engine_done_raw & engine_visible;
      engine_fail <= engine_fail_raw & engine_visible;
    end
  end

  for (genvar k = 0; k < N_ENGINES; k++) begin : g_engine
    logic        bist_en;
    logic        bist_req;
    logic        bist_we;
    logic        bist_port_b;
    logic [7:0]  bist_addr;
    logic        bist_data;
    logic [63:0] rdata;
    logic        busy;
    logic        unused_stop;
    logic        unused_run;
    logic        unused_clear;

    tf_mbist #(
      .N_MACROS  (2),
      .TP_MASK   (2'b10),
      .N_ENGINES (0)
    ) u_mbist (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       (run_q[k]),
      .intake_stop (unused_stop),
      .idle        (1'b1),
      .busy        (busy),
      .done        (engine_done_raw[k]),
      .fail        (engine_fail_raw[k]),
      .bist_en     (bist_en),
      .bist_req    (bist_req),
      .bist_we     (bist_we),
      .bist_port_b (bist_port_b),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .rdata       (rdata),
      .engine_run  (unused_run),
      .engine_done (1'b0),
      .engine_fail (1'b0),
      .clear       (unused_clear)
    );

    tf_sram_sp u_sp (
      .clk       (clk),
      .rst_n     (rst_n),
      .req       (1'b0),
      .we        (1'b0),
      .addr      (8'd0),
      .wdata     (32'd0),
      .wmask     (32'd0),
      .rdata     (rdata[31:0]),
      .bist_en   (bist_en),
      .bist_req  (bist_req),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_data (bist_data)
    );

    tf_sram_tp u_tp (
      .clk         (clk),
      .rst_n       (rst_n),
      .rd_req      (1'b0),
      .rd_addr     (8'd0),
      .rdata       (rdata[63:32]),
      .wr_req      (1'b0),
      .wr_addr     (8'd0),
      .wr_data     (32'd0),
      .wr_mask     (32'd0),
      .bist_en     (bist_en),
      .bist_req    (bist_req),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_port_b (bist_port_b)
    );
  end

  // ==========================================================================
  // Stuck bit injection
  // ==========================================================================

  // Rewritten after every rising edge, so every read sees the stuck value
  int   stuck_site  = 0;
  int   stuck_addr  = 0;
  int   stuck_bit   = 0;
  logic stuck_value = 1'b0;

  always @(negedge clk) begin
    case (stuck_site)
      1: u_top_sp.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_addr][stuck_bit] = stuck_value;
      2: g_engine[1].u_tp.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_addr][stuck_bit] = stuck_value;
      3: g_engine[0].u_sp.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_addr][stuck_bit] = stuck_value;
      default: ;
    endcase
  end

  // ==========================================================================
  // Sequence monitors
  // ==========================================================================

  int  enable_rises  = 0;
  int  clear_pulses  = 0;
  logic idle_seen    = 1'b0;
  logic bist_en_last = 1'b0;
  logic clear_last   = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    bist_en_last <= bist_en;
    clear_last   <= clear;
    if (!intake_stop) idle_seen <= 1'b0;
    else if (idle) idle_seen <= 1'b1;

    if (bist_en && !bist_en_last) begin
      enable_rises <= enable_rises + 1;
      if (!intake_stop) $error("bist_en rose with intake running");
      if (!idle_seen) $error("bist_en rose before idle was seen");
    end
    if (clear) begin
      clear_pulses <= clear_pulses + 1;
      if (clear_last) $error("clear longer than one cycle");
      if (bist_en) $error("clear while bist_en is high");
    end
    if (|engine_run && !busy) $error("engine_run while not busy");
    if (busy && done) $error("busy and done together");
    if (bist_en && !intake_stop) $error("bist_en without intake_stop");
  end

  // Every operation on the top's bus against March C- written out
  int op_index = 0;

  function automatic logic [10:0] march_op(input int i);
    int          element;
    int          offset;
    logic        write;
    logic        data;
    logic [7:0]  address;
    if (i < 256) begin
      return {1'b1, 1'b0, 1'b1, i[7:0]};
    end
    if (i >= 2304) begin
      offset = i - 2304;
      return {1'b0, 1'b0, 1'b0, offset[7:0]};
    end
    element = 1 + (i - 256) / 512;
    offset  = (i - 256) % 512;
    write   = offset[0];
    address = (element >= 3) ? 8'd255 - offset[8:1] : offset[8:1];
    data    = write ? (element == 1 || element == 3) : (element == 2 || element == 4);
    return {write, data, 1'b0, address};
  endfunction

  always @(posedge clk) begin
    if (start) op_index <= 0;
    if (bist_req) begin
      if ({bist_we, bist_data, bist_port_b, bist_addr} !== march_op(op_index)) begin
        $error("operation %0d is %b, expected %b", op_index,
               {bist_we, bist_data, bist_port_b, bist_addr}, march_op(op_index));
      end
      op_index <= op_index + 1;
    end
  end

  // Cycles spent waiting for the engines after the top's own march. The
  // code of STATE_ENGINES is written out, because Verilator faults on a
  // hierarchical reference to an enum member.
  localparam logic [3:0] STATE_ENGINES = 4'd6;

  int wait_cycles = 0;

  always @(posedge clk) begin
    if (start) wait_cycles <= 0;
    else if (dut.state == STATE_ENGINES) wait_cycles <= wait_cycles + 1;
  end

  // Failure flags of each engine, as reported with its done
  logic [N_ENGINES-1:0] engine_failed = '0;

  always @(posedge clk) begin
    if (start) engine_failed <= '0;
    else engine_failed <= engine_failed | (engine_done_raw & engine_fail_raw);
  end

  // An engine holds its result while its run request stays high
  for (genvar k = 0; k < N_ENGINES; k++) begin : g_engine_check
    always @(posedge clk) begin
      if (rst_n && engine_done_raw[k] && $past(engine_done_raw[k]) && !$past(run_q[k])) begin
        $error("engine %0d held done after bist_run fell", k);
      end
    end
  end

  // ==========================================================================
  // Run helpers
  // ==========================================================================

  int run_cycles;

  task automatic run_bist(input int idle_delay, input logic extra_start);
    int rises;
    rises = enable_rises;
    @(negedge clk);
    start = 1'b1;
    idle  = 1'b0;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    if (!busy || !intake_stop) $error("start not taken");
    if (done || fail) $error("result not cleared by start");
    repeat (idle_delay) @(negedge clk);
    if (bist_en) $error("bist_en before idle");
    idle = 1'b1;
    if (extra_start) begin
      repeat (500) @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
    end
    while (!done) @(negedge clk);
    run_cycles = cycle - start_cycle;
    if (op_index != 2560) $error("%0d operations on the bus", op_index);
    if (intake_stop) $error("intake still stopped at done");
    if (enable_rises != rises + 1) $error("%0d BIST entries for one start", enable_rises - rises);
    repeat (20) @(negedge clk);
    if (busy || |engine_run || bist_en) $error("sequencer did not settle");
  endtask

  task automatic check_all_zero();
    int bad;
    bad = 0;
    for (int a = 0; a < 256; a++) begin
      if (u_top_sp.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !== 32'd0) bad++;
      if (u_top_tp.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] !== 32'd0) bad++;
      if (g_engine[0].u_sp.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !== 32'd0) bad++;
      if (g_engine[0].u_tp.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] !== 32'd0) bad++;
      if (g_engine[1].u_sp.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !== 32'd0) bad++;
      if (g_engine[1].u_tp.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] !== 32'd0) bad++;
    end
    if (bad != 0) $error("%0d words not zero after BIST", bad);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    for (int k = 0; k < N_ENGINES; k++) result_delay[k] = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    run_bist(20, 1'b0);
    if (fail) $error("clean memories failed");
    if (clear_pulses != 1) $error("%0d clear pulses", clear_pulses);
    check_all_zero();
    $display("clean run: %0d cycles from start to done", run_cycles);
    if (run_cycles < 2560 || run_cycles > 2700) $error("run length %0d", run_cycles);

    run_bist(3, 1'b1);
    if (fail) $error("clean memories failed with a second start");
    $display("start while busy: ignored, %0d cycles", run_cycles);

    stuck_site  = 2;
    stuck_addr  = 77;
    stuck_bit   = 5;
    stuck_value = 1'b1;
    run_bist(5, 1'b0);
    if (!fail) $error("stuck-at-1 in an engine's two-port macro not found");
    if (engine_failed != 2'b10) $error("engine failure flags %b", engine_failed);
    else $display("stuck-at-1, engine 1 two-port macro, word 77 bit 5: fail seen");

    stuck_site  = 1;
    stuck_addr  = 200;
    stuck_bit   = 31;
    stuck_value = 1'b0;
    run_bist(5, 1'b0);
    if (!fail) $error("stuck-at-0 in the top's single-port macro not found");
    if (engine_failed != 2'b00) $error("engine failure flags %b", engine_failed);
    else $display("stuck-at-0, top single-port macro, word 200 bit 31: fail seen");

    stuck_site  = 3;
    stuck_addr  = 0;
    stuck_bit   = 0;
    stuck_value = 1'b1;
    run_bist(5, 1'b0);
    if (!fail) $error("stuck-at-1 in an engine's single-port macro not found");
    if (engine_failed != 2'b01) $error("engine failure flags %b", engine_failed);
    else $display("stuck-at-1, engine 0 single-port macro, word 0 bit 0: fail seen");

    // A fault that only the last read of the march can see, on the last word
    stuck_site = 0;
    fork
      run_bist(5, 1'b0);
      begin
        wait (op_index == 2400);
        stuck_site  = 3;
        stuck_addr  = 255;
        stuck_bit   = 17;
        stuck_value = 1'b1;
      end
    join
    if (!fail) $error("fault seen only by the last read not found");
    if (engine_failed != 2'b01) $error("engine failure flags %b", engine_failed);
    $display("late fault, engine 0 single-port macro, word 255 bit 17: fail seen");

    // A slow engine that reports well inside the time-out passes
    stuck_site      = 0;
    result_delay[1] = 6000;
    run_bist(5, 1'b0);
    if (fail) $error("slow engine failed inside the time-out");
    $display("engine 1 reporting %0d cycles after the start: pass, %0d cycles", result_delay[1], run_cycles);

    // A dead engine is cut off by the time-out and counts as failed
    result_delay[1] = 1 << 30;
    run_bist(5, 1'b0);
    if (!fail) $error("dead engine not counted as failed");
    if (engine_failed != 2'b00) $error("engine failure flags %b", engine_failed);
    if (wait_cycles != 4096) $error("waited %0d cycles for the engines, expected 4096", wait_cycles);
    $display("engine 1 dead: fail after %0d cycles, %0d of them waiting", run_cycles, wait_cycles);
    result_delay[1] = 0;

    stuck_site = 0;
    run_bist(5, 1'b0);
    if (fail) $error("fail not cleared by the next clean run");
    check_all_zero();

    $display("BENCH PASS");
    $finish;
  end

endmodule
