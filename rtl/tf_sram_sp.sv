// ============================================================================
// tf_sram_sp.sv
// Single-port 256x32 SRAM with read capture and BIST pins
// ============================================================================

module tf_sram_sp (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata,

  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data
);

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic [31:0] macro_dout;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (req),
    .A_WEN       (req & we),
    .A_REN       (req & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_req),
    .A_BIST_WEN  (bist_req & bist_we),
    .A_BIST_REN  (bist_req & ~bist_we),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   (32'hFFFF_FFFF)
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================

  logic read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= bist_en ? (bist_req & ~bist_we) : (req & ~we);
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
      !(req && bist_en)
  );

  // The macro forbids any access in the cycle before and after a BIST_EN change
  assert_quiet_around_bist_switch: assert property (
    @(posedge clk) disable iff (!rst_n)
      (bist_en == $past(bist_en)) || !(req || bist_req || $past(req || bist_req))
  );

  /* verilator lint_on SYNCASYNCNET */

endmodule
