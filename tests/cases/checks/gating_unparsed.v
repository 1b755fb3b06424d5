// ============================================================================
// gating_unparsed.v
// Netlist with a statement the check cannot read
// ============================================================================

module gating_unparsed(clk, d, q);
  input clk;
  input d;
  output q;
  always @(posedge clk) q <= d;
endmodule
