// ============================================================================
// tf_sync_tb.sv
// Unit bench of the two-flop synchronizer
// ============================================================================

`timescale 1ns/1ps

module tf_sync_tb;

  logic       clk   = 1'b0;
  logic       rst_n = 1'b0;
  logic [2:0] d     = 3'b000;
  logic [2:0] q;

  tf_sync #(
    .WIDTH (3)
  ) dut (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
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
    d = 3'b111;
    repeat (3) @(posedge clk);
    if (q !== 3'b000) $error("q left reset early: %b", q);

    // Release, then d reaches q on the second edge
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (q !== 3'b000) $error("q after one edge: %b", q);
    @(posedge clk);
    #1;
    if (q !== 3'b111) $error("q after two edges: %b", q);

    // Every bit moves on its own
    for (int value = 0; value < 8; value++) begin
      @(negedge clk);
      d = value[2:0];
      @(posedge clk);
      #1;
      if (q === value[2:0]) $error("q followed d after one edge");
      @(posedge clk);
      #1;
      if (q !== value[2:0]) $error("q %b, expected %b", q, value[2:0]);
    end

    // Asynchronous reset clears both stages at once
    @(negedge clk);
    d = 3'b101;
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b0;
    #1;
    if (q !== 3'b000) $error("q not cleared by reset: %b", q);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (q !== 3'b000) $error("stage 1 survived reset: %b", q);

    $display("BENCH PASS");
    $finish;
  end

endmodule
