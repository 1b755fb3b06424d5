// ============================================================================
// gating_below_min.v
// Netlist with too few flops behind local gates
// ============================================================================

module gating_below_min(clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire gclk;
  wire gclk_buffered;
  wire branch_clk;
  wire \u_clk_rst.clk_muxed ;

  // one local gate, buffered, behind which one flop sits
  sg13g2_slgcp_1 \u_core.gate  (
    .GCLK(gclk),
    .CLK(clk),
    .GATE(enable),
    .SCE(1'b0)
  );
  sg13g2_buf_2 \u_core.clock_buffer  (
    .A(gclk),
    .X(gclk_buffered)
  );
  sg13g2_dfrbpq_1 \u_core.q[0]  (
    .Q(q[0]),
    .CLK(gclk_buffered),
    .D(d[0]),
    .RESET_B(1'b1)
  );

  // a branch gate, which does not count
  sg13g2_slgcp_1 \u_clk_rst.g_engine_gate[0].u_gate.u_cell  (
    .GCLK(branch_clk),
    .CLK(clk),
    .GATE(enable),
    .SCE(1'b0)
  );
  sg13g2_dfrbpq_1 \u_core.q[1]  (
    .Q(q[1]),
    .CLK(branch_clk),
    .D(d[1]),
    .RESET_B(1'b1)
  );

  // a gate behind a multiplexer, which does not count
  sg13g2_mux2_1 \u_clk_rst.mux  (
    .A0(gclk),
    .A1(clk),
    .S(enable),
    .X(\u_clk_rst.clk_muxed )
  );
  sg13g2_sdfrbpq_1 \u_core.q[2]  (
    .Q(q[2]),
    .CLK(\u_clk_rst.clk_muxed ),
    .D(d[2]),
    .RESET_B(1'b1),
    .SCD(1'b0),
    .SCE(1'b0)
  );
  sg13g2_dfrbp_1 \u_core.q[3]  (
    .Q(q[3]),
    .CLK(clk),
    .D(d[3]),
    .RESET_B(1'b1)
  );
endmodule
