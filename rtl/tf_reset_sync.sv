// ============================================================================
// tf_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module tf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test mode bypasses both flops to give the tester direct control of the
  // reset. The AND form keeps the released reset free of a glitch when
  // test_mode changes, which a multiplexer would not.
  assign rst_n_out = rst_n_in & (test_mode | stage2);

endmodule
