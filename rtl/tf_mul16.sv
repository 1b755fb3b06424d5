// ============================================================================
// tf_mul16.sv
// Two-stage 16x16 Booth multiplier
// ============================================================================

module tf_mul16 #(
  parameter bit          A_SIGNED = 1'b1,
  parameter bit          B_SIGNED = 1'b1,
  parameter logic [15:0] ADDEND   = 16'd0
) (
  input  logic        clk,
  input  logic        enable_partial,
  input  logic        enable_product,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  // --------------------------------------------------------------------------
  // Radix-4 Booth rows
  // --------------------------------------------------------------------------

  // Both operands are taken as 17-bit signed values, so one row layout serves
  // every signedness. The +1 of a negated row goes into the empty low bits of
  // the next row, the last one into the constant row, which also holds the
  // sign-extension correction and ADDEND. ADDEND is free that way and is used
  // for rounding.
  localparam logic [31:0] SIGN_CORRECTION = 32'haaac_0000;

  logic signed [16:0] multiplicand;
  logic        [17:0] multiplier;
  logic        [31:0] rows [10];

  assign multiplicand = {A_SIGNED ? a[15] : 1'b0, a};
  assign multiplier   = {B_SIGNED ? b[15] : 1'b0, b, 1'b0};

  always_comb begin
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic [8:0]  negate;
    logic [17:0] magnitude;
    logic [17:0] partial;

    for (int i = 0; i < 9; i++) begin
      digit = (i == 8) ? {multiplier[17], multiplier[17:16]} : multiplier[2*i +: 3];

      one       = digit[1] ^ digit[0];
      two       = (digit == 3'b011) || (digit == 3'b100);
      negate[i] = digit[2];

      if (one) begin
        magnitude = {multiplicand[16], multiplicand};
      end else if (two) begin
        magnitude = {multiplicand, 1'b0};
      end else begin
        magnitude = '0;
      end

      partial = magnitude ^ {18{negate[i]}};
      rows[i] = 32'({~partial[17], partial}) << (2 * i);

      if (i > 0) begin
        rows[i][2*i-2] = negate[i-1];
      end
    end

    rows[9]     = SIGN_CORRECTION | 32'(ADDEND);
    rows[9][16] = negate[8];
  end

  // --------------------------------------------------------------------------
  // Carry-save tree
  // --------------------------------------------------------------------------

  function automatic logic [31:0] csa_sum(input logic [31:0] x, input logic [31:0] y,
                                          input logic [31:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [31:0] csa_carry(input logic [31:0] x, input logic [31:0] y,
                                            input logic [31:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // 10 rows to 7
  logic [31:0] level1 [7];

  assign level1[0] = csa_sum  (rows[0], rows[1], rows[2]);
  assign level1[1] = csa_carry(rows[0], rows[1], rows[2]);
  assign level1[2] = csa_sum  (rows[3], rows[4], rows[5]);
  assign level1[3] = csa_carry(rows[3], rows[4], rows[5]);
  assign level1[4] = csa_sum  (rows[6], rows[7], rows[8]);
  assign level1[5] = csa_carry(rows[6], rows[7], rows[8]);
  assign level1[6] = rows[9];

  // 7 rows to 5
  logic [31:0] level2 [5];

  assign level2[0] = csa_sum  (level1[0], level1[1], level1[2]);
  assign level2[1] = csa_carry(level1[0], level1[1], level1[2]);
  assign level2[2] = csa_sum  (level1[3], level1[4], level1[5]);
  assign level2[3] = csa_carry(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];

  // 5 rows to 4
  logic [31:0] level3 [4];

  assign level3[0] = csa_sum  (level2[0], level2[1], level2[2]);
  assign level3[1] = csa_carry(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign level3[3] = level2[4];

  // 4 rows to 3
  logic [31:0] level4 [3];

  assign level4[0] = csa_sum  (level3[0], level3[1], level3[2]);
  assign level4[1] = csa_carry(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  // 3 rows to 2
  logic [31:0] sum_row;
  logic [31:0] carry_row;

  assign sum_row   = csa_sum  (level4[0], level4[1], level4[2]);
  assign carry_row = csa_carry(level4[0], level4[1], level4[2]);

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  logic [31:0] sum_q;
  logic [31:0] carry_q;

  always_ff @(posedge clk) begin
    if (enable_partial) begin
      sum_q   <= sum_row;
      carry_q <= carry_row;
    end
  end

  always_ff @(posedge clk) begin
    if (enable_product) product <= sum_q + carry_q;
  end

endmodule
