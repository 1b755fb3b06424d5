// ============================================================================
// broken_chain.v
// Two chains, the second cut by a logic gate
// ============================================================================

module scan_broken (clk, rst_n, scan_en, d, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] d;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire q0;
  wire q0_buffered;
  wire q1;
  wire q2;
  wire q3;
  wire gate_out;

  // chain 0
  sg13g2_sdfrbpq_1 \u_a.first$_DFF_PN0_  (.Q(q0), .CLK(clk), .D(d[0]), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_buf_1 hold0 (.A(q0), .X(q0_buffered));
  sg13g2_sdfrbpq_1 \u_a.second$_DFF_PN0_  (.Q(q1), .CLK(clk), .D(d[1]), .RESET_B(rst_n), .SCD(q0_buffered), .SCE(scan_en));
  sg13g2_buf_2 output0 (.A(q1), .X(scan_out[0]));

  // chain 1, whose second flop takes its scan data from a gate
  sg13g2_sdfrbpq_1 \u_b.first$_DFF_PN0_  (.Q(q2), .CLK(clk), .D(d[0]), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_nand2_1 logic0 (.A(q2), .B(d[1]), .Y(gate_out));
  sg13g2_sdfrbpq_1 \u_b.second$_DFF_PN0_  (.Q(q3), .CLK(clk), .D(d[1]), .RESET_B(rst_n), .SCD(gate_out), .SCE(scan_en));
  sg13g2_buf_2 output1 (.A(q3), .X(scan_out[1]));
endmodule
