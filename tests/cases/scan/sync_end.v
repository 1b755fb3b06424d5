// ============================================================================
// sync_end.v
// One chain ending on a synchronizer's first stage
// ============================================================================

module scan_sync_end (clk, rst_n, scan_en, d, q, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input d;
  output q;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire q0;
  wire stage1;

  sg13g2_sdfrbpq_1 \u_cfg_port.u_ack_sync.q$_DFF_PP0_  (.Q(q0), .CLK(clk), .D(stage1), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_cfg_port.u_ack_sync.stage1$_DFF_PP0_  (.Q(stage1), .CLK(clk), .D(d), .RESET_B(rst_n), .SCD(q0), .SCE(scan_en));
  sg13g2_buf_1 output_q (.A(q0), .X(q));
  sg13g2_buf_2 output0 (.A(stage1), .X(scan_out[0]));
endmodule
