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
  logic       bist_start_request;
  logic [7:0] bist_status = 8'h00;

  tf_tap dut (
    .clk_test           (clk_test),
    .rst_test_n         (rst_test_n),
    .tap_tms            (tap_tms),
    .tap_tdi            (tap_tdi),
    .tap_tdo            (tap_tdo),
    .bist_start_request (bist_start_request),
    .bist_status        (bist_status)
  );

  always #20 clk_test = ~clk_test;

  initial begin
    #200000;
    $error("watchdog expired");
    $finish;
  end

  // TDO may change only at a rising edge, outside reset
  time last_rise = 0;

  always @(posedge clk_test) last_rise = $time;

  always @(tap_tdo) begin
    if (rst_test_n === 1'b1 && $time != last_rise) $error("tap_tdo changed away from a rising edge");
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

  // BIST_STATUS must be loaded. The status is given time to pass the
  // synchronizers before each capture.
  task automatic settle();
    repeat (6) @(negedge clk_test);
  endtask

  task automatic expect_status(input logic [7:0] expected, input string when);
    logic [31:0] value;
    scan(1'b0, 8, 32'h0, value);
    if (value[7:0] !== expected) $error("BIST_STATUS %s gave %02h, expected %02h", when, value[7:0], expected);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [31:0] out;
  logic [3:0]  captured;
  logic        tdo_bit;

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

    // A pause in mid-shift keeps the TDO sequence
    step_tms(1'b1);
    step_tms(1'b0);
    step_tms(1'b0);
    out = '0;
    for (int i = 0; i < 32; i++) begin
      step(i == 9 || i == 31, 1'b0, tdo_bit);
      out[i] = tdo_bit;
      if (i == 9) begin
        step_tms(1'b0);
        step_tms(1'b0);
        step_tms(1'b1);
        step_tms(1'b0);
      end
    end
    step_tms(1'b1);
    step_tms(1'b0);
    if (out !== 32'h1000_0001) $error("IDCODE across Pause-DR: %08h", out);

    // BIST_START loads its bit into the level
    load_instruction(4'b0100, captured);
    if (bist_start_request !== 1'b0) $error("BIST_START level not 0 after reset");
    scan(1'b0, 1, 32'h1, out);
    @(negedge clk_test);
    if (bist_start_request !== 1'b1) $error("BIST_START 1 not loaded");
    scan(1'b0, 1, 32'h1, out);
    @(negedge clk_test);
    if (bist_start_request !== 1'b1) $error("second BIST_START 1 changed the level");
    scan(1'b0, 1, 32'h0, out);
    @(negedge clk_test);
    if (bist_start_request !== 1'b0) $error("BIST_START 0 not loaded");
    scan(1'b0, 1, 32'h1, out);
    @(negedge clk_test);
    if (bist_start_request !== 1'b1) $error("BIST_START 1 after 0 not loaded");

    // Pause-DR and back, then an update with 0, clears the level
    step_tms(1'b1);
    step_tms(1'b0);
    step_tms(1'b0);
    step(1'b1, 1'b0, captured[0]);
    step_tms(1'b0);
    if (bist_start_request !== 1'b1) $error("level changed before Update-DR");
    step_tms(1'b1);
    step(1'b0, 1'b0, captured[0]);
    step(1'b1, 1'b0, captured[0]);
    step_tms(1'b1);
    step_tms(1'b0);
    @(negedge clk_test);
    if (bist_start_request !== 1'b0) $error("update with 0 after pause did not clear the level");

    // Other instructions leave the level alone
    scan(1'b0, 1, 32'h1, out);
    load_instruction(4'b1111, captured);
    scan(1'b0, 4, 32'h0, out);
    load_instruction(4'b0001, captured);
    scan(1'b0, 32, 32'h0, out);
    if (bist_start_request !== 1'b1) $error("level changed under another instruction");

    // Test-Logic-Reset through TMS clears the level
    logic_reset();
    if (bist_start_request !== 1'b0) $error("TMS reset left the BIST_START level set");

    // BIST_STATUS with no BIST since reset
    load_instruction(4'b0101, captured);
    expect_status(8'h00, "with no BIST");

    // Bits 7:2 read 0 while done is low
    bist_status = 8'hA5;
    settle();
    expect_status(8'h01, "while BIST runs");
    bist_status = 8'h3C;
    settle();
    expect_status(8'h00, "with busy and done low");

    // Result bits ahead of done, as the source drives them
    bist_status = 8'hAD;
    settle();
    expect_status(8'h01, "with the result ahead of done");
    bist_status = 8'hAE;
    settle();
    expect_status(8'hAE, "after a failing BIST");

    // Bits 7:2 that change while done stays high are not taken
    bist_status = 8'h56;
    settle();
    expect_status(8'hAE, "with bits 7:2 changed after done");
    repeat (3) step_tms(1'b0);
    expect_status(8'hAE, "captured again from Run-Test/Idle");

    // A new start, then a pass
    bist_status = 8'h55;
    settle();
    expect_status(8'h01, "after a new start");
    bist_status = 8'h09;
    settle();
    expect_status(8'h01, "with a passing result ahead of done");
    bist_status = 8'h0A;
    settle();
    expect_status(8'h0A, "after a passing BIST");

    // Five TMS ones return to Test-Logic-Reset with IDCODE
    load_instruction(4'b1111, captured);
    logic_reset();
    scan(1'b0, 32, 32'h0, out);
    if (out !== 32'h1000_0001) $error("IDCODE after TMS reset: %08h", out);

    // The reset pin does the same, and clears the level without a pulse
    load_instruction(4'b0100, captured);
    scan(1'b0, 1, 32'h1, out);
    @(negedge clk_test);
    if (bist_start_request !== 1'b1) $error("BIST_START 1 not loaded before the pin reset");
    load_instruction(4'b0101, captured);
    @(negedge clk_test);
    rst_test_n = 1'b0;
    #1;
    if (bist_start_request !== 1'b0) $error("reset pin left the BIST_START level set");
    repeat (4) @(negedge clk_test);
    rst_test_n = 1'b1;
    step_tms(1'b0);
    scan(1'b0, 32, 32'h0, out);
    if (out !== 32'h1000_0001) $error("IDCODE after pin reset: %08h", out);

    $display("BENCH PASS");
    $finish;
  end

endmodule
