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
  // reset. Each term holds at one while test_mode changes with the reset
  // released, so the output cannot glitch as a multiplexer could, and with
  // test_mode low the pin reaches no register but the two stages.
  assign rst_n_out = (stage2 | test_mode) & (rst_n_in | ~test_mode);

endmodule
