// ============================================================================
// tf_reset_sync_tb.sv
// Unit bench of the reset synchronizer
// ============================================================================

`timescale 1ns/1ps

module tf_reset_sync_tb;

  logic clk       = 1'b0;
  logic rst_n_in  = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n_out;

  tf_reset_sync dut (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  always #5 clk = ~clk;

  initial begin
    #2000;
    $error("watchdog expired");
    $finish;
  end

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  initial begin
    repeat (3) @(posedge clk);
    if (rst_n_out !== 1'b0) $error("output released during reset");

    // Release takes exactly two edges
    #2;
    rst_n_in = 1'b1;
    @(posedge clk);
    #1;
    if (rst_n_out !== 1'b0) $error("released after one edge");
    @(posedge clk);
    #1;
    if (rst_n_out !== 1'b1) $error("not released after two edges");

    // Assertion is immediate, between edges
    #1;
    rst_n_in = 1'b0;
    #0.5;
    if (rst_n_out !== 1'b0) $error("assertion waited for a clock");
    #3;
    rst_n_in = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    if (rst_n_out !== 1'b1) $error("second release failed");

    // Test mode passes the pin through without a clock
    test_mode = 1'b1;
    #1;
    rst_n_in = 1'b0;
    #0.5;
    if (rst_n_out !== 1'b0) $error("bypass did not assert");
    @(posedge clk);
    #1;
    rst_n_in = 1'b1;
    #0.5;
    if (rst_n_out !== 1'b1) $error("bypass did not release at once");

    $display("BENCH PASS");
    $finish;
  end

endmodule
