// ============================================================================
// tf_final_tb.sv
// Memory BIST and TAP bench for the final netlists
// ============================================================================

`timescale 1ns / 1ps

package tf_final_watch_pkg;

  int    passes_whole = 0;
  int    passes_short = 0;
  string failing [$];

endpackage

// ============================================================================
// Macro watch
// ============================================================================

// Bound into every SRAM macro. It follows the BIST pins, keeps its own copy
// of what was written and checks every BIST read against it, so that each
// macro is seen to be marched whole and a failing macro is named.
module tf_final_macro_watch #(
  parameter int  PORTS     = 1,
  parameter real SAMPLE_NS = 5.9
) (
  input logic        a_clk,
  input logic        a_en,
  input logic        a_men,
  input logic        a_wen,
  input logic        a_ren,
  input logic [7:0]  a_addr,
  input logic [31:0] a_din,
  input logic [31:0] a_bm,
  input logic [31:0] a_dout,

  input logic        b_clk,
  input logic        b_en,
  input logic        b_men,
  input logic        b_wen,
  input logic [7:0]  b_addr,
  input logic [31:0] b_din,
  input logic [31:0] b_bm
);

  localparam int WORDS  = 256;
  localparam int WRITES = 5 * WORDS;
  localparam int READS  = 5 * WORDS;

  logic [31:0] shadow [WORDS];
  int          writes;
  int          reads;
  int          mismatches;
  bit          active;

  initial begin
    writes     = 0;
    reads      = 0;
    mismatches = 0;
    active     = 1'b0;
  end

  function automatic void write_word(input logic [7:0] address, input logic [31:0] data, input logic [31:0] mask);
    if ($isunknown(address))
      return;
    shadow[address] = (shadow[address] & ~mask) | (data & mask);
    writes++;
  endfunction

  task automatic check_read(input logic [7:0] address);
    logic [31:0] expected;
    expected = $isunknown(address) ? 'x : shadow[address];
    reads++;
    #(SAMPLE_NS);
    if (a_dout !== expected) begin
      if (mismatches == 0)
        $display("[%0t] macro %m: BIST read of word %0d gave %h, written %h", $time, address, a_dout, expected);
      mismatches++;
    end
  endtask

  // port A
  always @(posedge a_clk) begin
    if (a_en === 1'b1 && a_men === 1'b1) begin
      active = 1'b1;
      if (a_wen === 1'b1)
        write_word(a_addr, a_din, a_bm);
      else if (a_ren === 1'b1)
        fork
          check_read(a_addr);
        join_none
    end
  end

  // port B, writes only
  if (PORTS > 1) begin : g_port_b
    always @(posedge b_clk) begin
      if (b_en === 1'b1 && b_men === 1'b1 && b_wen === 1'b1) begin
        active = 1'b1;
        write_word(b_addr, b_din, b_bm);
      end
    end
  end

  // One pass ends when BIST_EN falls
  always @(negedge a_en) begin
    if (active) begin
      #(2 * SAMPLE_NS);
      if (writes == WRITES && reads == READS)
        tf_final_watch_pkg::passes_whole++;
      else begin
        $display("[%0t] macro %m: BIST pass of %0d writes and %0d reads, expected %0d and %0d",
                 $time, writes, reads, WRITES, READS);
        tf_final_watch_pkg::passes_short++;
      end
      if (mismatches != 0) begin
        $display("[%0t] macro %m: %0d BIST reads wrong", $time, mismatches);
        tf_final_watch_pkg::failing.push_back($sformatf("%m"));
      end
      writes     = 0;
      reads      = 0;
      mismatches = 0;
      active     = 1'b0;
    end
  end

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist tf_final_macro_watch #(.PORTS(1)) u_final_watch (
  .a_clk (A_BIST_CLK), .a_en (A_BIST_EN), .a_men (A_BIST_MEN), .a_wen (A_BIST_WEN), .a_ren (A_BIST_REN),
  .a_addr (A_BIST_ADDR), .a_din (A_BIST_DIN), .a_bm (A_BIST_BM), .a_dout (A_DOUT),
  .b_clk (1'b0), .b_en (1'b0), .b_men (1'b0), .b_wen (1'b0), .b_addr (8'd0), .b_din (32'd0), .b_bm (32'd0)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist tf_final_macro_watch #(.PORTS(2)) u_final_watch (
  .a_clk (A_BIST_CLK), .a_en (A_BIST_EN), .a_men (A_BIST_MEN), .a_wen (A_BIST_WEN), .a_ren (A_BIST_REN),
  .a_addr (A_BIST_ADDR), .a_din (A_BIST_DIN), .a_bm (A_BIST_BM), .a_dout (A_DOUT),
  .b_clk (B_BIST_CLK), .b_en (B_BIST_EN), .b_men (B_BIST_MEN), .b_wen (B_BIST_WEN),
  .b_addr (B_BIST_ADDR), .b_din (B_BIST_DIN), .b_bm (B_BIST_BM)
);

`ifdef FINAL_FAULT_MODEL
bind tf_stuck_sram_2p tf_final_macro_watch #(.PORTS(2)) u_final_watch (
  .a_clk (A_BIST_CLK), .a_en (A_BIST_EN), .a_men (A_BIST_MEN), .a_wen (A_BIST_WEN), .a_ren (A_BIST_REN),
  .a_addr (A_BIST_ADDR), .a_din (A_BIST_DIN), .a_bm (A_BIST_BM), .a_dout (A_DOUT),
  .b_clk (B_BIST_CLK), .b_en (B_BIST_EN), .b_men (B_BIST_MEN), .b_wen (B_BIST_WEN),
  .b_addr (B_BIST_ADDR), .b_din (B_BIST_DIN), .b_bm (B_BIST_BM)
);
`endif

// ============================================================================
// Bench
// ============================================================================

module tf_final_tb;

  localparam real MAIN_PERIOD = 6.25;
  localparam real CFG_PERIOD  = 25.0;
  localparam real TEST_PERIOD = 40.0;
  localparam real RESET_NS    = 200.0;

  localparam int  MACROS      = 28;
  localparam int  CFG_TIMEOUT = 400;
  localparam int  BIST_POLLS  = 2000;

  // registers and TAP codes
  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h001;
  localparam logic [11:0] REG_STATUS  = 12'h002;
  localparam logic [31:0] ID_VALUE    = 32'h5446_0001;

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_START  = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;

  logic clk_main   = 1'b0;
  logic clk_cfg    = 1'b0;
  logic clk_test   = 1'b0;
  logic rst_main_n = 1'b1;
  logic rst_cfg_n  = 1'b1;
  logic rst_test_n = 1'b1;

  // The three clocks start apart, so that no two edges meet.
  initial begin
    #1.1;
    forever #(MAIN_PERIOD / 2) clk_main = ~clk_main;
  end

  initial begin
    #2.3;
    forever #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;
  end

  initial begin
    #3.7;
    forever #(TEST_PERIOD / 2) clk_test = ~clk_test;
  end

  logic        cfg_req   = 1'b0;
  logic        cfg_we    = 1'b0;
  logic [11:0] cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;

  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;

  logic        seg_valid;
  logic [63:0] seg_data;
  logic [19:0] scan_out;

  // ==========================================================================
  // Netlist under test
  // ==========================================================================

  tf_top dut (
    .clk_main    (clk_main),
    .rst_main_n  (rst_main_n),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .clk_test    (clk_test),
    .rst_test_n  (rst_test_n),
    .hit_valid_0 (1'b0),
    .hit_data_0  (32'd0),
    .hit_valid_1 (1'b0),
    .hit_data_1  (32'd0),
    .hit_valid_2 (1'b0),
    .hit_data_2  (32'd0),
    .hit_valid_3 (1'b0),
    .hit_data_3  (32'd0),
    .seg_valid   (seg_valid),
    .seg_data    (seg_data),
    .seg_ready   (1'b1),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .cfg_ack     (cfg_ack),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("[%0t] FAIL %s", $time, what);
    end
  endfunction

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0)
      return 1'b1;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    rdata = 'x;
    @(negedge clk_cfg);
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = wdata;
    cfg_req   = 1'b1;
    waited    = 0;
    forever begin
      @(negedge clk_cfg);
      if (cfg_ack === 1'b1)
        break;
      waited++;
      if (waited > CFG_TIMEOUT) begin
        check(1'b0, $sformatf("no cfg_ack for %s of %h within %0d cycles", write ? "write" : "read", address, CFG_TIMEOUT));
        break;
      end
    end
    rdata = cfg_rdata;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  // ==========================================================================
  // Test access port
  // ==========================================================================

  // TDO is read at the falling edge ahead of each rising edge, where it holds
  // the bit launched at the rising edge before. A read at the rising edge
  // itself would race the clock tree at zero delay.
  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge clk_test);
    tdo     = tap_tdo;
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge clk_test);
  endtask

  task automatic tap_idle(input int cycles);
    logic tdo;
    repeat (cycles)
      tap_step(1'b0, 1'b0, tdo);
  endtask

  // Five cycles with TMS high, then Run-Test/Idle
  task automatic tap_reset_by_tms();
    logic tdo;
    repeat (5)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR and back
  task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in,
                           output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, {60'b0, code}, captured);
    check(captured[1:0] === 2'b01, $sformatf("instruction capture %b, expected xx01", captured[3:0]));
  endtask

  logic [31:0] idcode_expected;

  task automatic tap_check_idcode(input string when);
    logic [63:0] value;
    tap_shift(1'b0, 32, 64'h0, value);
    check(value[31:0] === idcode_expected,
          $sformatf("IDCODE %s read %h, expected %h", when, value[31:0], idcode_expected));
  endtask

  // The bypass register captures 0 and delays TDI by one cycle.
  task automatic tap_check_bypass(input logic [3:0] code);
    logic [63:0] value;
    logic [15:0] pattern;
    pattern = 16'hB38D;
    tap_instruction(code);
    tap_shift(1'b0, 17, {47'b0, pattern, 1'b0}, value);
    check(value[0] === 1'b0, $sformatf("bypass under %b captured %b", code, value[0]));
    check(value[16:1] === {pattern[14:0], 1'b0}, $sformatf("bypass under %b shifted %h", code, value[16:1]));
  endtask

  task automatic tap_bist_status(output logic [7:0] status);
    logic [63:0] value;
    tap_instruction(IR_BIST_STATUS);
    tap_shift(1'b0, 8, 64'h0, value);
    status = value[7:0];
  endtask

  task automatic tap_bist_start(input bit level);
    logic [63:0] value;
    tap_instruction(IR_BIST_START);
    tap_shift(1'b0, 1, {63'b0, level}, value);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The resets fall after time 0, because a register is cleared on the edge
  // of its reset and not on its level.
  task automatic power_on();
    #0.2;
    rst_main_n = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_test_n = 1'b0;
    #(RESET_NS);
    rst_main_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_test_n = 1'b1;
    repeat (8) @(negedge clk_cfg);
    tap_tms = 1'b0;
    tap_idle(4);
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic [3:0] engines_expected;
  string      macro_expected;

  // STATUS and the TAP's BIST_STATUS after BIST, and the watches of all
  // macros for the pass that has just ended
  task automatic check_bist_result(input string how, input int whole_before, input int short_before);
    logic [31:0] status;
    logic [7:0]  tap_status;
    bit          fail_expected;
    string       names;

    fail_expected = (engines_expected != 4'd0) || (macro_expected.len() != 0);
    reg_read(REG_STATUS, status);
    tap_bist_status(tap_status);
    $display("[%0t] BIST %s: STATUS %h, BIST_STATUS %b", $time, how, status, tap_status);

    check(status[0] === 1'b0 && status[1] === 1'b1, $sformatf("BIST %s not done, STATUS %h", how, status));
    check(status[2] === fail_expected, $sformatf("BIST %s fail bit %b, expected %b", how, status[2], fail_expected));
    check(status[3] === 1'b1, $sformatf("CLEARED not set after BIST %s, STATUS %h", how, status));
    check(status[11:8] === engines_expected,
          $sformatf("engine failure flags %b after BIST %s, expected %b", status[11:8], how, engines_expected));
    check(tap_status === {engines_expected, 1'b1, fail_expected, 1'b1, 1'b0},
          $sformatf("BIST_STATUS %b after BIST %s, expected %b", tap_status, how,
                    {engines_expected, 1'b1, fail_expected, 1'b1, 1'b0}));

    check(tf_final_watch_pkg::passes_whole - whole_before == MACROS,
          $sformatf("%0d of %0d macros marched whole by BIST %s",
                    tf_final_watch_pkg::passes_whole - whole_before, MACROS, how));
    check(tf_final_watch_pkg::passes_short == short_before,
          $sformatf("%0d macros marched in part by BIST %s", tf_final_watch_pkg::passes_short - short_before, how));

    names = "";
    foreach (tf_final_watch_pkg::failing[i])
      names = {names, " ", tf_final_watch_pkg::failing[i]};
    if (macro_expected.len() == 0) begin
      check(tf_final_watch_pkg::failing.size() == 0, $sformatf("macros read wrong:%s", names));
    end else begin
      check(tf_final_watch_pkg::failing.size() == 1 && contains(tf_final_watch_pkg::failing[0], macro_expected),
            $sformatf("macros read wrong:%s, expected only one matching %s", names, macro_expected));
      $display("[%0t] BIST %s: failing macro%s", $time, how, names);
    end
  endtask

  task automatic run_bist_reg();
    logic [31:0] status;
    int          polls;
    int          whole_before;
    int          short_before;
    real         started;

    whole_before = tf_final_watch_pkg::passes_whole;
    short_before = tf_final_watch_pkg::passes_short;
    reg_read(REG_ID, status);
    check(status === ID_VALUE, $sformatf("ID read %h, expected %h", status, ID_VALUE));

    started = $realtime;
    reg_write(REG_CONTROL, 32'h3);
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0] === 1'b0 && status[1] === 1'b1)
        break;
      polls++;
      if (polls > BIST_POLLS) begin
        check(1'b0, $sformatf("BIST not done after %0d polls, STATUS %h", BIST_POLLS, status));
        break;
      end
    end
    $display("[%0t] BIST from the register port done within %0.0f main cycles", $time,
             ($realtime - started) / MAIN_PERIOD);
    repeat (4) @(negedge clk_cfg);
    check_bist_result("from the register port", whole_before, short_before);
  endtask

  task automatic run_bist_tap();
    logic [7:0] status;
    int         polls;
    int         whole_before;
    int         short_before;
    real        started;

    whole_before = tf_final_watch_pkg::passes_whole;
    short_before = tf_final_watch_pkg::passes_short;
    tap_bist_status(status);
    check(status === 8'h00, $sformatf("BIST_STATUS %b before BIST, expected 00000000", status));

    started = $realtime;
    tap_bist_start(1'b1);
    polls = 0;
    forever begin
      tap_bist_status(status);
      if (status[0] === 1'b0 && status[1] === 1'b1)
        break;
      polls++;
      if (polls > BIST_POLLS) begin
        check(1'b0, $sformatf("BIST not done after %0d polls, BIST_STATUS %b", BIST_POLLS, status));
        break;
      end
    end
    $display("[%0t] BIST from the TAP done within %0.0f main cycles", $time, ($realtime - started) / MAIN_PERIOD);
    tap_bist_start(1'b0);
    check_bist_result("from the TAP", whole_before, short_before);
  endtask

  // ==========================================================================
  // TAP instructions and resets
  // ==========================================================================

  task automatic run_tap();
    logic tdo;

    // IDCODE is the instruction after rst_test_n
    tap_check_idcode("after rst_test_n");
    tap_instruction(IR_IDCODE);
    tap_check_idcode("selected by its instruction");

    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'b0000);
    tap_check_bypass(4'b0010);
    tap_check_bypass(4'b0110);
    tap_check_bypass(4'b1010);

    // BIST_STATUS before any BIST
    begin
      logic [7:0] status;
      tap_bist_status(status);
      check(status === 8'h00, $sformatf("BIST_STATUS %b after reset, expected 00000000", status));
    end

    // Five cycles of TMS high from Run-Test/Idle, with BYPASS loaded
    tap_instruction(IR_BYPASS);
    tap_reset_by_tms();
    tap_check_idcode("after five TMS cycles from Run-Test/Idle");

    // and from inside Shift-DR, the state furthest from Test-Logic-Reset
    tap_instruction(IR_BYPASS);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b1, tdo);
    tap_reset_by_tms();
    tap_check_idcode("after five TMS cycles from Shift-DR");

    // rst_test_n in Shift-IR, asserted and released between clock edges. Its
    // synchronizer holds the TAP in Test-Logic-Reset for two more edges.
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b1, tdo);
    #(TEST_PERIOD / 4);
    rst_test_n = 1'b0;
    #(2 * TEST_PERIOD);
    rst_test_n = 1'b1;
    tap_tms = 1'b0;
    tap_idle(4);
    tap_check_idcode("after rst_test_n in Shift-IR");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string test;

    if (!$value$plusargs("test=%s", test))
      test = "";
    if (!$value$plusargs("idcode=%h", idcode_expected))
      idcode_expected = 32'h1000_0001;
    if (!$value$plusargs("fail_engines=%h", engines_expected))
      engines_expected = 4'h0;
    if (!$value$plusargs("fail_macro=%s", macro_expected))
      macro_expected = "";

    power_on();
    case (test)
      "bist_reg": run_bist_reg();
      "bist_tap": run_bist_tap();
      "tap":      run_tap();
      default:    check(1'b0, $sformatf("no run named '%s'", test));
    endcase

    if (failed != 0)
      $error("run %s: %0d checks failed", test, failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
