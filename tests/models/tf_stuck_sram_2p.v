// ============================================================================
// tf_stuck_sram_2p.v
// Two-port 256x32 SRAM model with a stuck read bit
// ============================================================================

`timescale 1ns / 1ps

// Pin-compatible with the kit's two-port BIST macro, at zero delay. Port A
// reads bit STUCK_BIT as STUCK_VALUE, whatever the array holds.
module tf_stuck_sram_2p #(
  parameter int STUCK_BIT   = 13,
  parameter bit STUCK_VALUE = 1'b0
) (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  reg [31:0] memory [0:255];
  reg [31:0] a_read;
  reg [31:0] b_read;

  // pin selection
  wire        a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;
  wire        b_clk  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [7:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  // port A
  always @(posedge a_clk) begin
    if (a_men === 1'b1 && a_wen === 1'b1)
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
    else if (a_men === 1'b1 && a_ren === 1'b1)
      a_read <= memory[a_addr];
    else if (a_men !== 1'b0)
      a_read <= 32'bx;
  end

  // port B
  always @(posedge b_clk) begin
    if (b_men === 1'b1 && b_wen === 1'b1)
      memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
    else if (b_men === 1'b1 && b_ren === 1'b1)
      b_read <= memory[b_addr];
    else if (b_men !== 1'b0)
      b_read <= 32'bx;
  end

  // the planted fault
  assign A_DOUT = {a_read[31:STUCK_BIT + 1], STUCK_VALUE, a_read[STUCK_BIT - 1:0]};
  assign B_DOUT = b_read;

endmodule
