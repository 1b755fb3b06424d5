// ============================================================================
// tf_sram_tp.sv
// Two-port 256x32 SRAM, read on A, write on B
// ============================================================================

module tf_sram_tp (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rdata,

  input  logic        wr_req,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask,

  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_port_b
);

  // ==========================================================================
  // BIST port select
  // ==========================================================================

  logic bist_access_a;
  logic bist_access_b;

  assign bist_access_b = bist_req & bist_we & bist_port_b;
  assign bist_access_a = bist_req & ~bist_access_b;

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic [31:0] macro_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_req),
    .A_WEN       (1'b0),
    .A_REN       (rd_req),
    .A_ADDR      (rd_addr),
    .A_DIN       (32'h0000_0000),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (32'h0000_0000),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_access_a),
    .A_BIST_WEN  (bist_access_a & bist_we),
    .A_BIST_REN  (bist_access_a & ~bist_we),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   (32'hFFFF_FFFF),
    .B_CLK       (clk),
    .B_MEN       (wr_req),
    .B_WEN       (wr_req),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .B_DOUT      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .B_BM        (wr_mask),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_access_b),
    .B_BIST_WEN  (bist_access_b),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{bist_data}}),
    .B_BIST_BM   (32'hFFFF_FFFF)
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================

  logic read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= bist_en ? (bist_req & ~bist_we) : rd_req;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) rdata <= macro_dout;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  /* verilator lint_off SYNCASYNCNET */
  assert_no_request_in_bist: assert property (
    @(posedge clk) disable iff (!rst_n)
      !((rd_req || wr_req) && bist_en)
  );

  // The macro forbids any access in the cycle before and after a BIST_EN change
  assert_quiet_around_bist_switch: assert property (
    @(posedge clk) disable iff (!rst_n)
      (bist_en == $past(bist_en))
        || !(rd_req || wr_req || bist_req || $past(rd_req || wr_req || bist_req))
  );

  assert_no_port_collision: assert property (
    @(posedge clk) disable iff (!rst_n)
      !(rd_req && wr_req && (rd_addr == wr_addr))
  );

  /* verilator lint_on SYNCASYNCNET */

endmodule
