// ============================================================================
// tf_clock_mux_tb.sv
// Unit bench of the clock multiplexer
// ============================================================================

`timescale 1ns/1ps

module tf_clock_mux_tb;

  logic clk0   = 1'b0;
  logic clk1   = 1'b0;
  logic select = 1'b0;
  logic clk_out;

  tf_clock_mux dut (
    .clk0    (clk0),
    .clk1    (clk1),
    .select  (select),
    .clk_out (clk_out)
  );

  always #3.125 clk0 = ~clk0;
  always #20    clk1 = ~clk1;

  initial begin
    #5000;
    $error("watchdog expired");
    $finish;
  end

  int edges = 0;

  always @(posedge clk_out) edges++;

  task automatic count_edges(input time span, input int expected);
    int first;
    first = edges;
    #(span);
    if (edges - first != expected) begin
      $error("%0d output edges in %0t, expected %0d", edges - first, span, expected);
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    #1;
    count_edges(400, 64);

    select = 1'b1;
    #1;
    count_edges(400, 10);

    select = 1'b0;
    #1;
    if (clk_out !== clk0) $error("output does not follow clk0");
    count_edges(100, 16);

    $display("BENCH PASS");
    $finish;
  end

endmodule
