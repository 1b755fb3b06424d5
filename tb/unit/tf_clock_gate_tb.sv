// ============================================================================
// tf_clock_gate_tb.sv
// Unit bench of the latch-based clock gate
// ============================================================================

`timescale 1ns/1ps

module tf_clock_gate_tb;

  logic clk         = 1'b0;
  logic enable      = 1'b0;
  logic test_enable = 1'b0;
  logic gclk;

  tf_clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always #5 clk = ~clk;

  initial begin
    #5000;
    $error("watchdog expired");
    $finish;
  end

  // ==========================================================================
  // Edge count and pulse width
  // ==========================================================================

  int  edges = 0;
  time rise_time;

  always @(posedge gclk) begin
    edges++;
    rise_time = $time;
    if (clk !== 1'b1) $error("gated edge without a clock edge");
  end

  // A gated pulse is always a whole high phase of the clock
  always @(negedge gclk) begin
    if ($time - rise_time != 5) $error("clipped pulse of %0t", $time - rise_time);
  end

  task automatic count_edges(input int cycles, input int expected);
    int first;
    first = edges;
    repeat (cycles) @(posedge clk);
    #1;
    if (edges - first != expected) begin
      $error("%0d gated edges in %0d cycles, expected %0d", edges - first, cycles, expected);
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    @(negedge clk);
    count_edges(8, 0);

    // Enable set in the low phase takes effect at the next edge
    @(negedge clk);
    enable = 1'b1;
    count_edges(8, 8);

    // Changes in the high phase must not clip the running pulse
    @(posedge clk);
    #2;
    enable = 1'b0;
    count_edges(5, 0);
    @(posedge clk);
    #2;
    enable = 1'b1;
    count_edges(5, 5);

    // Test enable opens the gate on its own
    @(negedge clk);
    enable      = 1'b0;
    test_enable = 1'b1;
    count_edges(6, 6);
    @(negedge clk);
    test_enable = 1'b0;
    count_edges(6, 0);

    $display("BENCH PASS");
    $finish;
  end

endmodule
