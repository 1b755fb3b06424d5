// ============================================================================
// tf_tap_tb.sv
// Unit bench of the test access port
// ============================================================================

`timescale 1ns/1ps

module tf_tap_tb;

  logic       clk_test    = 1'b0;
  logic       rst_test_n  = 1'b0;
  logic       tap_tms     = 1'b1;
  logic       tap_tdi     = 1'b0;
  logic       tap_tdo;
  logic       bist_start_toggle;
  logic [7:0] bist_status = 8'h00;

  tf_tap dut (
    .clk_test          (clk_test),
    .rst_test_n        (rst_test_n),
    .tap_tms           (tap_tms),
    .tap_tdi           (tap_tdi),
    .tap_tdo           (tap_tdo),
    .bist_start_toggle (bist_start_toggle),
    .bist_status       (bist_status)
  );

  always #20 clk_test = ~clk_test;

  initial begin
    #200000;
    $error("watchdog expired");
    $finish;
  end

  // TDO may change only on the falling edge
  always @(tap_tdo) begin
    if (clk_test !== 1'b0 && $time > 0) $error("tap_tdo changed with clk_test high");
  end

  // ==========================================================================
  // TAP driver
  // ==========================================================================

  // Drives TMS and TDI after the falling edge, samples TDO at the rising edge
  task automatic step(input logic tms, input logic tdi, output logic tdo);
    @(negedge clk_test);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge clk_test);
    tdo = tap_tdo;
  endtask

  task automatic step_tms(input logic tms);
    logic unused;
    step(tms, 1'b0, unused);
  endtask

  task automatic logic_reset();
    repeat (5) step_tms(1'b1);
    step_tms(1'b0);
  endtask

  // From Run-Test/Idle through a shift of the given length and back
  task automatic scan(input logic select_ir, input int length, input logic [31:0] data_in,
                      output logic [31:0] data_out);
    logic tdo;
    step_tms(1'b1);
    if (select_ir) step_tms(1'b1);
    step_tms(1'b0);
    step_tms(1'b0);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    step_tms(1'b1);
    step_tms(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [31:0] out;
    scan(1'b1, 4, {28'd0, code}, out);
    captured = out[3:0];
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [31:0] out;
  logic [3:0]  captured;
  logic        toggle_before;

  initial begin
    repeat (4) @(negedge clk_test);
    rst_test_n = 1'b1;
    step_tms(1'b0);

    // IDCODE is selected by reset
    scan(1'b0, 32, 32'h0, out);
    if (out !== 32'h1000_0001) $error("IDCODE after reset: %08h", out);

    // Capture-IR loads 0001
    load_instruction(4'b1111, captured);
    if (captured !== 4'b0001) $error("Capture-IR gave %b", captured);

    // BYPASS delays TDI by one bit and captures 0
    scan(1'b0, 16, 32'h0000_B5A3, out);
    if (out[15:0] !== 16'h6B46) $error("BYPASS gave %04h, expected 6b46", out[15:0]);

    // Unassigned codes act as BYPASS
    load_instruction(4'b0110, captured);
    scan(1'b0, 8, 32'h0000_00C3, out);
    if (out[7:0] !== 8'h86) $error("code 0110 gave %02h, expected 86", out[7:0]);

    // IDCODE again by instruction
    load_instruction(4'b0001, captured);
    scan(1'b0, 32, 32'h0, out);
    if (out !== 32'h1000_0001) $error("IDCODE by instruction: %08h", out);

    // BIST_START with 1 toggles, with 0 leaves the toggle alone
    load_instruction(4'b0100, captured);
    toggle_before = bist_start_toggle;
    scan(1'b0, 1, 32'h1, out);
    @(negedge clk_test);
    if (bist_start_toggle !== ~toggle_before) $error("BIST_START 1 did not toggle");
    scan(1'b0, 1, 32'h0, out);
    @(negedge clk_test);
    if (bist_start_toggle !== ~toggle_before) $error("BIST_START 0 toggled");
    scan(1'b0, 1, 32'h1, out);
    @(negedge clk_test);
    if (bist_start_toggle !== toggle_before) $error("second BIST_START did not toggle");

    // Pause-DR and back without an update keep the toggle
    step_tms(1'b1);
    step_tms(1'b0);
    step_tms(1'b0);
    step(1'b1, 1'b1, captured[0]);
    step_tms(1'b0);
    step_tms(1'b1);
    step(1'b0, 1'b0, captured[0]);
    step(1'b1, 1'b0, captured[0]);
    step_tms(1'b1);
    step_tms(1'b0);
    @(negedge clk_test);
    if (bist_start_toggle !== toggle_before) $error("update with 0 after pause toggled");

    // BIST_STATUS captures the synchronized status
    bist_status = 8'hA5;
    load_instruction(4'b0101, captured);
    scan(1'b0, 8, 32'h0, out);
    if (out[7:0] !== 8'hA5) $error("BIST_STATUS gave %02h", out[7:0]);
    bist_status = 8'h3C;
    repeat (3) step_tms(1'b0);
    scan(1'b0, 8, 32'h0, out);
    if (out[7:0] !== 8'h3C) $error("BIST_STATUS gave %02h", out[7:0]);

    // Five TMS ones return to Test-Logic-Reset with IDCODE
    load_instruction(4'b1111, captured);
    logic_reset();
    scan(1'b0, 32, 32'h0, out);
    if (out !== 32'h1000_0001) $error("IDCODE after TMS reset: %08h", out);

    // The reset pin does the same
    load_instruction(4'b0101, captured);
    @(negedge clk_test);
    rst_test_n = 1'b0;
    repeat (4) @(negedge clk_test);
    rst_test_n = 1'b1;
    step_tms(1'b0);
    scan(1'b0, 32, 32'h0, out);
    if (out !== 32'h1000_0001) $error("IDCODE after pin reset: %08h", out);

    $display("BENCH PASS");
    $finish;
  end

endmodule
