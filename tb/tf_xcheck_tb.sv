// ============================================================================
// tf_xcheck_tb.sv
// Four-state check of the top's outputs after reset
// ============================================================================

`timescale 1ns/1ps

module tf_xcheck_tb;

  import tf_tb_pkg::*;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real MAIN_HALF_NS     = 3.125;
  localparam real CFG_HALF_NS      = 12.5;
  localparam real TEST_HALF_NS     = 20.0;
  localparam real CFG_PHASE_NS     = 1.7;
  localparam real TEST_PHASE_NS    = 4.3;
  localparam real RESET_AT_NS      = 2.0;
  localparam real MAIN_RESET_NS    = 100.0;
  localparam real CFG_RESET_NS     = 100.0;
  localparam real TEST_RESET_NS    = 160.0;
  localparam int  IDLE_CYCLES      = 400;
  localparam int  ACK_TIMEOUT      = 64;
  localparam real TIME_LIMIT_NS    = 20000.0;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic        clk_main    = 1'b0;
  logic        clk_cfg     = 1'b0;
  logic        clk_test    = 1'b0;
  logic        rst_main_n  = 1'b1;
  logic        rst_cfg_n   = 1'b1;
  logic        rst_test_n  = 1'b1;

  logic        hit_valid_0 = 1'b0;
  logic        hit_valid_1 = 1'b0;
  logic        hit_valid_2 = 1'b0;
  logic        hit_valid_3 = 1'b0;
  logic [31:0] hit_data_0  = 32'h0;
  logic [31:0] hit_data_1  = 32'h0;
  logic [31:0] hit_data_2  = 32'h0;
  logic [31:0] hit_data_3  = 32'h0;

  logic        seg_valid;
  logic [63:0] seg_data;
  logic        seg_ready   = 1'b1;

  logic        cfg_req     = 1'b0;
  logic        cfg_we      = 1'b0;
  logic [11:0] cfg_addr    = 12'h0;
  logic [31:0] cfg_wdata   = 32'h0;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;

  logic        tap_tms     = 1'b1;
  logic        tap_tdi     = 1'b0;
  logic        tap_tdo;

  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [19:0] scan_in     = 20'h0;
  logic [19:0] scan_out;

  tf_top dut (.*);

  always #(MAIN_HALF_NS) clk_main = !clk_main;

  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_HALF_NS) clk_cfg = !clk_cfg;
  end

  initial begin
    #(TEST_PHASE_NS);
    forever #(TEST_HALF_NS) clk_test = !clk_test;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  int passed;
  int failed;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40)
        $display("[%0t] FAIL %s", $time, message);
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Every reset starts released and falls at RESET_AT_NS, so that each
  // asynchronous clear sees a falling edge. With +no_reset the resets stay
  // released and the outputs are left unknown, to see the bench fail.
  bit skip_reset;
  bit main_acted;
  bit cfg_acted;
  bit test_acted;

  initial begin
    skip_reset = $test$plusargs("no_reset");
    #(RESET_AT_NS);
    if (!skip_reset) begin
      rst_main_n = 1'b0;
      rst_cfg_n  = 1'b0;
      rst_test_n = 1'b0;
    end
    fork
      begin
        #(MAIN_RESET_NS);
        rst_main_n = 1'b1;
      end
      begin
        #(CFG_RESET_NS);
        rst_cfg_n = 1'b1;
      end
      begin
        #(TEST_RESET_NS);
        rst_test_n = 1'b1;
      end
    join
  end

  // A domain's outputs are checked from the first rising edge of its clock
  // after the reset fell.
  always @(posedge clk_main)
    if ($realtime > RESET_AT_NS)
      main_acted <= 1'b1;

  always @(posedge clk_cfg)
    if ($realtime > RESET_AT_NS)
      cfg_acted <= 1'b1;

  always @(posedge clk_test)
    if ($realtime > RESET_AT_NS)
      test_acted <= 1'b1;

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Samples are taken on falling edges, away from every launch.
  always @(negedge clk_main) begin
    if (main_acted) begin
      check(!$isunknown(seg_valid), $sformatf("seg_valid is %b", seg_valid));
      if (seg_valid === 1'b1)
        check(!$isunknown(seg_data), $sformatf("seg_data is %h with seg_valid", seg_data));
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_acted) begin
      check(!$isunknown(cfg_ack), $sformatf("cfg_ack is %b", cfg_ack));
      if (cfg_ack === 1'b1)
        check(!$isunknown(cfg_rdata), $sformatf("cfg_rdata is %h with cfg_ack", cfg_rdata));
    end
  end

  always @(negedge clk_test) begin
    if (test_acted) begin
      check(!$isunknown(tap_tdo), $sformatf("tap_tdo is %b", tap_tdo));
      check(!$isunknown(scan_out), $sformatf("scan_out is %h", scan_out));
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    data = 'x;
    @(negedge clk_cfg);
    cfg_we   = 1'b0;
    cfg_addr = address;
    cfg_req  = 1'b1;
    waited   = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    check(cfg_ack === 1'b1, $sformatf("no cfg_ack for a read of %h", address));
    data = cfg_rdata;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    @(negedge clk_cfg);
  endtask

  // ==========================================================================
  // TAP identification
  // ==========================================================================

  // From Test-Logic-Reset the data register holds IDCODE, so four moves reach
  // Shift-DR. tap_tdo shows each bit from the rising edge that enters its
  // shift cycle, and it is read at the falling edge that follows.
  task automatic tap_read_idcode(output logic [31:0] idcode);
    logic [3:0] moves;
    moves = 4'b0010;
    for (int i = 0; i < 4; i++) begin
      @(negedge clk_test);
      tap_tms = moves[i];
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      @(negedge clk_test);
      idcode[bit_index] = tap_tdo;
      tap_tms = (bit_index == 31);
    end
    @(negedge clk_test);
    tap_tms = 1'b1;
    repeat (5)
      @(negedge clk_test);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] id_value;
  logic [31:0] control_value;
  logic [31:0] idcode_value;

  initial begin
    #(RESET_AT_NS + TEST_RESET_NS);
    repeat (IDLE_CYCLES)
      @(posedge clk_main);

    fork
      begin
        register_read(REG_ID, id_value);
        check(id_value === ID_VALUE, $sformatf("ID reads %h, expected %h", id_value, ID_VALUE));
        register_read(REG_CONTROL, control_value);
        check(control_value === 32'h1, $sformatf("CONTROL reads %h, expected 00000001", control_value));
        register_read(REG_STATUS, control_value);
      end
      begin
        tap_read_idcode(idcode_value);
        check(idcode_value === IDCODE_VALUE,
              $sformatf("IDCODE shifts out %h, expected %h", idcode_value, IDCODE_VALUE));
      end
    join

    repeat (16)
      @(posedge clk_main);
    finish_bench();
  end

  initial begin
    #(TIME_LIMIT_NS);
    check(1'b0, "time limit reached");
    finish_bench();
  end

  // A run with no sample at all has checked nothing and fails.
  task automatic finish_bench();
    if (passed == 0)
      check(1'b0, "no output was sampled");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("four-state check failed");
    $finish;
  endtask

endmodule
