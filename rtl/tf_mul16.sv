// ============================================================================
// tf_mul16.sv
// Two-stage 16x16 Booth multiplier
// ============================================================================

module tf_mul16 #(
  parameter bit          A_SIGNED    = 1'b1,
  parameter bit          B_SIGNED    = 1'b1,
  parameter int          B_WIDTH     = 16,
  parameter logic [15:0] ADDEND      = 16'd0,
  parameter int          PRODUCT_MSB = 31,
  parameter int          PRODUCT_LSB = 0
) (
  input  logic        clk,
  input  logic        enable_partial,
  input  logic        enable_product,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  // b is read as a B_WIDTH-bit number and gets one Booth digit for every two
  // bits of its signed form. Product bits above PRODUCT_MSB are never built,
  // so the caller must know that the product fits, and bits below
  // PRODUCT_LSB are summed for their carry but not kept.
  localparam int MULTIPLIER_BITS = B_WIDTH + (B_SIGNED ? 0 : 1);
  localparam int DIGITS          = (MULTIPLIER_BITS + 1) / 2;
  localparam int ROWS            = DIGITS + 1;
  localparam int WIDTH           = PRODUCT_MSB + 1;
  localparam int LEVELS          = 6;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Each row is written as {~sign, partial}, which adds 2^18 to it. The
  // constant row takes those back and carries ADDEND, which is used for
  // rounding.
  function automatic logic [31:0] constant_row();
    logic [31:0] total;
    total = 32'(ADDEND);
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (32'd1 << (18 + 2 * i));
    end
    return total;
  endfunction

  localparam logic [31:0] CONSTANT_ROW = constant_row();

  // --------------------------------------------------------------------------
  // Radix-4 Booth rows
  // --------------------------------------------------------------------------

  logic signed [16:0]      multiplicand;
  logic [2*DIGITS:0]       multiplier;
  logic [WIDTH-1:0]        rows [ROWS];

  assign multiplicand = {A_SIGNED ? a[15] : 1'b0, a};

  always_comb begin
    multiplier = '0;
    for (int i = 0; i < 2 * DIGITS; i++) begin
      if (i < B_WIDTH) begin
        multiplier[i+1] = b[i];
      end else begin
        multiplier[i+1] = B_SIGNED ? b[B_WIDTH-1] : 1'b0;
      end
    end
  end

  // The +1 of a negated row goes into the empty low bits of the next row,
  // the last one into the constant row.
  always_comb begin
    logic [2:0]        digit;
    logic              one;
    logic              two;
    logic [DIGITS-1:0] negate;
    logic [17:0]       magnitude;
    logic [17:0]       partial;
    logic [31:0]       row;

    for (int i = 0; i < DIGITS; i++) begin
      digit = multiplier[2*i +: 3];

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
      row     = 32'({~partial[17], partial}) << (2 * i);

      if (i > 0) begin
        row[2*i-2] = negate[i-1];
      end
      rows[i] = row[WIDTH-1:0];
    end

    row           = CONSTANT_ROW + (32'(negate[DIGITS-1]) << (2 * (DIGITS - 1)));
    rows[DIGITS]  = row[WIDTH-1:0];
  end

  // --------------------------------------------------------------------------
  // Carry-save tree
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] tree [LEVELS+1][ROWS];

  always_comb begin
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;
    logic [WIDTH-1:0] majority;

    for (int level = 0; level <= LEVELS; level++) begin
      for (int i = 0; i < ROWS; i++) begin
        tree[level][i] = '0;
      end
    end

    for (int i = 0; i < ROWS; i++) begin
      tree[0][i] = rows[i];
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < ROWS / 3; group++) begin
        if (3 * group + 2 < rows_at(level)) begin
          x        = tree[level][3*group];
          y        = tree[level][3*group+1];
          z        = tree[level][3*group+2];
          majority = (x & y) | (x & z) | (y & z);

          tree[level+1][2*group]   = x ^ y ^ z;
          tree[level+1][2*group+1] = majority << 1;
        end
      end

      // Rows left over from the groups of three pass to the next level.
      for (int i = 0; i < ROWS; i++) begin
        if (i >= 3 * (rows_at(level) / 3) && i < rows_at(level)) begin
          tree[level+1][2*(rows_at(level)/3) + i - 3*(rows_at(level)/3)] = tree[level][i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  // Bits below PRODUCT_LSB are added here already, and only their carry is
  // kept.
  logic [WIDTH-1:0]               tree_sum;
  logic [WIDTH-1:0]               tree_carry;
  logic                           low_carry;
  logic [PRODUCT_MSB:PRODUCT_LSB] sum_q;
  logic [PRODUCT_MSB:PRODUCT_LSB] carry_q;
  logic                           low_carry_q;
  logic [PRODUCT_MSB:PRODUCT_LSB] product_q;

  assign tree_sum   = tree[LEVELS][0];
  assign tree_carry = tree[LEVELS][1];

  if (PRODUCT_LSB > 0) begin : g_low
    logic [PRODUCT_LSB:0] low_total;

    assign low_total = (PRODUCT_LSB+1)'(tree_sum[PRODUCT_LSB-1:0])
                     + (PRODUCT_LSB+1)'(tree_carry[PRODUCT_LSB-1:0]);
    assign low_carry = low_total[PRODUCT_LSB];
  end else begin : g_no_low
    assign low_carry = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (enable_partial) begin
      sum_q       <= tree_sum[PRODUCT_MSB:PRODUCT_LSB];
      carry_q     <= tree_carry[PRODUCT_MSB:PRODUCT_LSB];
      low_carry_q <= low_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (enable_product) product_q <= sum_q + carry_q + (PRODUCT_MSB-PRODUCT_LSB+1)'(low_carry_q);
  end

  always_comb begin
    product = '0;
    for (int i = 0; i < 32; i++) begin
      if (i > PRODUCT_MSB) begin
        product[i] = (A_SIGNED || B_SIGNED) ? product_q[PRODUCT_MSB] : 1'b0;
      end else if (i >= PRODUCT_LSB) begin
        product[i] = product_q[i];
      end
    end
  end

endmodule
