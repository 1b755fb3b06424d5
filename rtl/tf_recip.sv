// ============================================================================
// tf_recip.sv
// Pipelined reciprocal with table seed and Newton step
// ============================================================================

module tf_recip (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic [22:0]        in_value,

  output logic               out_valid,
  output logic [15:0]        out_y1,
  output logic signed [4:0]  out_shift
);

  // --------------------------------------------------------------------------
  // Seed table
  // --------------------------------------------------------------------------

  typedef logic [15:0] seed_table_t [64];

  function automatic seed_table_t make_seed_table();
    seed_table_t table_values;
    for (int i = 0; i < 64; i++) begin
      table_values[i] = 16'((64'd1 << 31) / (64'd32768 + 64'd512 * i + 64'd256));
    end
    return table_values;
  endfunction

  localparam seed_table_t SEED = make_seed_table();

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  logic [7:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], in_valid};
    end
  end

  assign out_valid = stage_valid[7];

  // The multiplier takes m*y0 two cycles after an input and y0*(131072-p)
  // four cycles after it, so two inputs must never be two cycles apart.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(stage_valid[2] && stage_valid[4]));
    end
  end

  // --------------------------------------------------------------------------
  // Normalize
  // --------------------------------------------------------------------------

  logic [4:0]  leading_zeros;
  logic [22:0] normalized;

  always_comb begin
    leading_zeros = 5'd22;
    for (int i = 0; i < 23; i++) begin
      if (in_value[i]) leading_zeros = 5'(22 - i);
    end
  end

  assign normalized = in_value << leading_zeros;

  logic [15:0]       normal_m;
  logic signed [4:0] normal_shift;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      normal_m     <= normalized[22:7];
      normal_shift <= 5'(6'sd7 - $signed({1'b0, leading_zeros}));
    end
  end

  // --------------------------------------------------------------------------
  // Table seed
  // --------------------------------------------------------------------------

  logic [15:0]       seed_y0;
  logic [15:0]       seed_m;
  logic signed [4:0] seed_shift;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      seed_y0    <= SEED[normal_m[14:9]];
      seed_m     <= normal_m;
      seed_shift <= normal_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Newton step
  // --------------------------------------------------------------------------

  // y0 and the shift follow the value through both products, one register
  // for each cycle from offset 2 to offset 5.
  logic [15:0]       hold_y0    [2:5];
  logic signed [4:0] hold_shift [2:5];

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      hold_y0[2]    <= seed_y0;
      hold_shift[2] <= seed_shift;
    end
    for (int k = 3; k <= 5; k++) begin
      if (stage_valid[k]) begin
        hold_y0[k]    <= hold_y0[k-1];
        hold_shift[k] <= hold_shift[k-1];
      end
    end
  end

  // With p = (m*y0) >>> 15 inside 32768..98303, the low 16 bits of p - 65536
  // are p[15:0]. Inverting them and flipping the top bit gives d + 32767 as
  // an unsigned operand, where d = 65536 - p, so that
  // y0*(131072 - p) = y0*operand + 32769*y0.
  logic [15:0] mul_a;
  logic [15:0] mul_b;
  logic [31:0] mul_product;

  assign mul_a = stage_valid[2] ? seed_y0 : hold_y0[3];
  assign mul_b = stage_valid[2] ? seed_m  : {mul_product[30], ~mul_product[29:15]};

  tf_mul16 #(
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0)
  ) u_mul (
    .clk            (clk),
    .enable_partial (stage_valid[2] || stage_valid[4]),
    .enable_product (stage_valid[3] || stage_valid[5]),
    .a              (mul_a),
    .b              (mul_b),
    .product        (mul_product)
  );

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  logic [32:0] newton_sum;

  assign newton_sum = 33'(mul_product) + 33'({hold_y0[5], 15'd0}) + 33'(hold_y0[5]);

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      out_y1    <= (newton_sum[32:16] > 17'd65535) ? 16'hffff : newton_sum[31:16];
      out_shift <= hold_shift[5];
    end
  end

endmodule
