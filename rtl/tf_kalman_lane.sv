// ============================================================================
// tf_kalman_lane.sv
// One hypothesis-layer Kalman update lane
// ============================================================================

module tf_kalman_lane (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         issue_valid,
  output logic         issue_ready,
  input  logic [127:0] issue_record,
  input  logic [2:0]   issue_layer,
  input  logic [1:0]   issue_rank,
  input  logic [2:0]   issue_cand,
  input  logic [1:0]   issue_hit_valid,
  input  logic [11:0]  issue_hit_wire,
  input  logic [31:0]  issue_hit_time,

  input  logic [15:0]  vdrift,
  input  logic [15:0]  v_hit,
  input  logic [11:0]  miss_pen,

  output logic         child_valid,
  output logic [127:0] child_record,
  output logic [15:0]  child_key,
  output logic [2:0]   child_cand,
  output logic         child_last
);

  // --------------------------------------------------------------------------
  // Types and helpers
  // --------------------------------------------------------------------------

  // Covariance codes keep the record's order: c00, c11, c22, c01, c02, c12.
  typedef struct packed {
    logic signed [15:0] x;
    logic signed [11:0] s;
    logic signed [13:0] t;
    logic [59:0]        cov;
    logic [11:0]        chi2;
    logic [7:0]         lat;
    logic [3:0]         hits;
    logic [2:0]         layer;
    logic [1:0]         rank;
    logic [2:0]         cand;
    logic [1:0]         hit_valid;
    logic [11:0]        hit_wire;
    logic [31:0]        hit_time;
  } parent_t;

  typedef struct packed {
    logic [2:0][15:0] minus;
    logic [2:0][15:0] plus;
  } weights_t;

  function automatic logic [9:0] cov_code(input logic [59:0] cov, input int term);
    return cov[59 - 10*term -: 10];
  endfunction

  // Packing never gives a diagonal e above 9 or an off-diagonal e above 10,
  // so every term fits a 16-bit magnitude.
  function automatic logic signed [16:0] unpack_diag(input logic [9:0] code);
    logic [15:0] magnitude;
    if (code[9:6] == 4'd0) begin
      magnitude = 16'(code[5:0]);
    end else begin
      magnitude = 16'({1'b1, code[5:0]}) << (code[9:6] - 4'd1);
    end
    return $signed({1'b0, magnitude});
  endfunction

  function automatic logic signed [16:0] unpack_offdiag(input logic [9:0] code);
    logic [15:0] magnitude;
    if (code[8:5] == 4'd0) begin
      magnitude = 16'(code[4:0]);
    end else begin
      magnitude = 16'({1'b1, code[4:0]}) << (code[8:5] - 4'd1);
    end
    return code[9] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [39:0] value);
    if (value > 40'sd32767)  return 16'sh7fff;
    if (value < -40'sd32768) return 16'sh8000;
    return value[15:0];
  endfunction

  function automatic logic [3:0] leading_zeros15(input logic [14:0] value);
    logic [3:0] count;
    count = 4'd15;
    for (int i = 0; i < 15; i++) begin
      if (value[i]) count = 4'(14 - i);
    end
    return count;
  endfunction

  // Magnitudes arrive clamped to 0..32767.
  function automatic logic [9:0] pack_diag(input logic [14:0] value);
    logic [3:0]  zeros;
    logic [14:0] normalized;
    if (value < 15'd64) return {4'd0, value[5:0]};
    zeros      = leading_zeros15(value);
    normalized = value << zeros;
    return {4'd9 - zeros, normalized[13:8]};
  endfunction

  function automatic logic [9:0] pack_offdiag(input logic sign, input logic [14:0] value);
    logic [3:0]  zeros;
    logic [14:0] normalized;
    if (value < 15'd32) return {sign, 4'd0, value[4:0]};
    zeros      = leading_zeros15(value);
    normalized = value << zeros;
    return {sign, 4'd10 - zeros, normalized[13:9]};
  endfunction

  // --------------------------------------------------------------------------
  // Issue and valid pipeline
  // --------------------------------------------------------------------------

  // stage_valid[k] marks the update issued k cycles ago. Updates are at least
  // four cycles apart, so a register loaded at offset k holds its value for
  // offsets k+1 to k+4, and every value used later is copied forward.
  logic        issue_fire;
  logic [21:1] stage_valid;

  assign issue_ready = !(stage_valid[1] || stage_valid[2] || stage_valid[3]);
  assign issue_fire  = issue_valid && issue_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[20:1], issue_fire};
    end
  end

  // --------------------------------------------------------------------------
  // Parent copies
  // --------------------------------------------------------------------------

  parent_t issued;
  parent_t parent0;
  parent_t parent1;
  parent_t parent2;
  parent_t parent3;
  parent_t parent4;

  assign issued.x         = issue_record[127:112];
  assign issued.s         = issue_record[111:100];
  assign issued.t         = issue_record[99:86];
  assign issued.cov       = issue_record[85:26];
  assign issued.chi2      = issue_record[25:14];
  assign issued.lat       = issue_record[13:6];
  assign issued.hits      = issue_record[5:2];
  assign issued.layer     = issue_layer;
  assign issued.rank      = issue_rank;
  assign issued.cand      = issue_cand;
  assign issued.hit_valid = issue_hit_valid;
  assign issued.hit_wire  = issue_hit_wire;
  assign issued.hit_time  = issue_hit_time;

  always_ff @(posedge clk) begin
    if (issue_fire)      parent0 <= issued;
    if (stage_valid[4])  parent1 <= parent0;
    if (stage_valid[8])  parent2 <= parent1;
    if (stage_valid[12]) parent3 <= parent2;
    if (stage_valid[16]) parent4 <= parent3;
  end

  // --------------------------------------------------------------------------
  // Offset 0: unpack and first sums
  // --------------------------------------------------------------------------

  logic signed [16:0] c00;
  logic signed [16:0] c11;
  logic signed [16:0] c22;
  logic signed [16:0] c01;
  logic signed [16:0] c02;
  logic signed [16:0] c12;
  logic signed [3:0]  issue_layer_signed;

  assign c00                = unpack_diag   (cov_code(issued.cov, 0));
  assign c11                = unpack_diag   (cov_code(issued.cov, 1));
  assign c22                = unpack_diag   (cov_code(issued.cov, 2));
  assign c01                = unpack_offdiag(cov_code(issued.cov, 3));
  assign c02                = unpack_offdiag(cov_code(issued.cov, 4));
  assign c12                = unpack_offdiag(cov_code(issued.cov, 5));
  assign issue_layer_signed = $signed({1'b0, issue_layer});

  // u = C H^T for each sigma
  logic signed [20:0] u0_minus;
  logic signed [20:0] u1_minus;
  logic signed [20:0] u2_minus;
  logic signed [20:0] u0_plus;
  logic signed [20:0] u1_plus;
  logic signed [20:0] u2_plus;

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      u0_minus <= 21'(c00) + issue_layer_signed * c01 - 21'(c02);
      u1_minus <= 21'(c01) + issue_layer_signed * c11 - 21'(c12);
      u2_minus <= 21'(c02) + issue_layer_signed * c12 - 21'(c22);
      u0_plus  <= 21'(c00) + issue_layer_signed * c01 + 21'(c02);
      u1_plus  <= 21'(c01) + issue_layer_signed * c11 + 21'(c12);
      u2_plus  <= 21'(c02) + issue_layer_signed * c12 + 21'(c22);
    end
  end

  // --------------------------------------------------------------------------
  // Offset 1: innovation variance and weights
  // --------------------------------------------------------------------------

  logic signed [3:0]  layer;
  logic signed [17:0] hit_variance;
  logic signed [24:0] sum_minus;
  logic signed [24:0] sum_plus;

  assign layer        = $signed({1'b0, parent0.layer});
  assign hit_variance = $signed({2'b0, v_hit});
  assign sum_minus    = 25'(u0_minus) + layer * u1_minus - 25'(u2_minus) + 25'(hit_variance);
  assign sum_plus     = 25'(u0_plus)  + layer * u1_plus  + 25'(u2_plus)  + 25'(hit_variance);

  logic [22:0] innovation_minus;
  logic [22:0] innovation_plus;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      innovation_minus <= (sum_minus < 25'sd1) ? 23'd1 : sum_minus[22:0];
      innovation_plus  <= (sum_plus  < 25'sd1) ? 23'd1 : sum_plus[22:0];
    end
  end

  // v is first needed at offset 9, so it is taken from u at the last offset
  // that still holds u.
  weights_t weights1;
  weights_t weights2;
  weights_t weights3;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      weights1.minus[0] <= sat16(40'(u0_minus));
      weights1.minus[1] <= sat16(40'(u1_minus));
      weights1.minus[2] <= sat16(40'(u2_minus));
      weights1.plus[0]  <= sat16(40'(u0_plus));
      weights1.plus[1]  <= sat16(40'(u1_plus));
      weights1.plus[2]  <= sat16(40'(u2_plus));
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[8])  weights2 <= weights1;
    if (stage_valid[11]) weights3 <= weights2;
  end

  // --------------------------------------------------------------------------
  // Offsets 2 to 9: reciprocal
  // --------------------------------------------------------------------------

  logic              recip_valid;
  logic [15:0]       recip_y1;
  logic signed [4:0] recip_shift;

  tf_recip u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage_valid[2] || stage_valid[3]),
    .in_value  (stage_valid[2] ? innovation_minus : innovation_plus),
    .out_valid (recip_valid),
    .out_y1    (recip_y1),
    .out_shift (recip_shift)
  );

  // y1 of sigma -1 leaves the reciprocal at offset 9, that of +1 at offset 10
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (recip_valid == (stage_valid[9] || stage_valid[10]));
    end
  end

  logic [15:0]       y1_minus;
  logic [15:0]       y1_plus;
  logic signed [4:0] shift_minus;
  logic signed [4:0] shift_plus;

  always_ff @(posedge clk) begin
    if (stage_valid[9]) begin
      y1_minus    <= recip_y1;
      shift_minus <= recip_shift;
    end
    if (stage_valid[10]) begin
      y1_plus    <= recip_y1;
      shift_plus <= recip_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Offsets 7 to 10: drift distances and residuals
  // --------------------------------------------------------------------------

  // Slots 0 and 1 take hit A when both hits are valid. Slots 2 and 3 take the
  // last valid hit, and slot 3 alone carries an empty road.
  logic [15:0] drift_time;
  logic [31:0] drift_product;

  assign drift_time = (stage_valid[8] && parent1.hit_valid[1]) ? parent1.hit_time[31:16]
                                                                : parent1.hit_time[15:0];

  tf_mul16 #(
    .A_SIGNED (1'b1),
    .B_SIGNED (1'b0)
  ) u_mul_drift (
    .clk            (clk),
    .enable_partial (stage_valid[7] || stage_valid[8]),
    .enable_product (stage_valid[8] || stage_valid[9]),
    .a              (drift_time),
    .b              (vdrift),
    .product        (drift_product)
  );

  logic signed [16:0] drift_first;
  logic signed [17:0] prediction;

  always_ff @(posedge clk) begin
    if (stage_valid[9]) begin
      drift_first <= $signed(drift_product[31:15]);
      prediction  <= 18'(parent2.x) + $signed({1'b0, parent2.layer}) * parent2.s;
    end
  end

  logic signed [16:0] drift_last;
  logic [5:0]         wire_first;
  logic [5:0]         wire_last;
  logic signed [18:0] position_first;
  logic signed [18:0] position_last;
  logic signed [21:0] residual_sum [4];

  assign drift_last = $signed(drift_product[31:15]);
  assign wire_first = parent2.hit_wire[5:0];
  assign wire_last  = parent2.hit_valid[1] ? parent2.hit_wire[11:6] : parent2.hit_wire[5:0];

  assign position_first = 19'($signed({1'b0, wire_first, 9'd0})) + (parent2.layer[0] ? 19'sd512 : 19'sd256);
  assign position_last  = 19'($signed({1'b0, wire_last,  9'd0})) + (parent2.layer[0] ? 19'sd512 : 19'sd256);

  logic signed [21:0] prediction_wide;
  logic signed [21:0] drift_minus_t_first;
  logic signed [21:0] drift_minus_t_last;

  assign prediction_wide     = 22'(prediction);
  assign drift_minus_t_first = 22'(drift_first) - 22'(parent2.t);
  assign drift_minus_t_last  = 22'(drift_last)  - 22'(parent2.t);

  assign residual_sum[0] = 22'(position_first) - prediction_wide - drift_minus_t_first;
  assign residual_sum[1] = 22'(position_first) - prediction_wide + drift_minus_t_first;
  assign residual_sum[2] = 22'(position_last)  - prediction_wide - drift_minus_t_last;
  assign residual_sum[3] = 22'(position_last)  - prediction_wide + drift_minus_t_last;

  // An empty road gets r = 0, so that its child keeps x, s and t.
  logic signed [15:0] residual1 [4];
  logic signed [15:0] residual2 [4];

  always_ff @(posedge clk) begin
    if (stage_valid[10]) begin
      for (int k = 0; k < 3; k++) begin
        residual1[k] <= sat16(40'(residual_sum[k]));
      end
      residual1[3] <= (parent2.hit_valid == 2'b00) ? 16'sd0 : sat16(40'(residual_sum[3]));
    end
    if (stage_valid[13]) begin
      residual2 <= residual1;
    end
  end

  // --------------------------------------------------------------------------
  // Offsets 9 to 14: gains and chi-square weights
  // --------------------------------------------------------------------------

  // Three multipliers take v*y1 of sigma -1 at offset 9 and of +1 at offset
  // 10, then r*y1 of slots 0 to 2 at offset 11 and of slot 3 at offset 12.
  logic [15:0] gain_a       [3];
  logic [15:0] gain_b       [3];
  logic [31:0] gain_product [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (stage_valid[9]) begin
        gain_a[i] = weights2.minus[i];
        gain_b[i] = recip_y1;
      end else if (stage_valid[10]) begin
        gain_a[i] = weights2.plus[i];
        gain_b[i] = recip_y1;
      end else if (stage_valid[11]) begin
        gain_a[i] = residual1[i];
        gain_b[i] = (i == 1) ? y1_plus : y1_minus;
      end else begin
        gain_a[i] = residual1[3];
        gain_b[i] = y1_plus;
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_gain
    logic enable_partial;
    logic enable_product;

    if (i == 0) begin : g_four
      assign enable_partial = |stage_valid[12:9];
      assign enable_product = |stage_valid[13:10];
    end else begin : g_three
      assign enable_partial = |stage_valid[11:9];
      assign enable_product = |stage_valid[12:10];
    end

    tf_mul16 #(
      .A_SIGNED (1'b1),
      .B_SIGNED (1'b0)
    ) u_mul (
      .clk            (clk),
      .enable_partial (enable_partial),
      .enable_product (enable_product),
      .a              (gain_a[i]),
      .b              (gain_b[i]),
      .product        (gain_product[i])
    );
  end

  // K = sat16(v*y1 >>> (16 + sh)) and a = sat16(r*y1 >>> (23 + sh))
  logic [5:0]         scale_amount  [3];
  logic signed [31:0] scaled        [3];
  logic signed [15:0] scaled_sat    [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (stage_valid[11]) begin
        scale_amount[i] = 6'(7'sd16 + shift_minus);
      end else if (stage_valid[12]) begin
        scale_amount[i] = 6'(7'sd16 + shift_plus);
      end else if (stage_valid[13]) begin
        scale_amount[i] = 6'(7'sd23 + 7'((i == 1) ? shift_plus : shift_minus));
      end else begin
        scale_amount[i] = 6'(7'sd23 + shift_plus);
      end
      scaled[i]     = $signed(gain_product[i]) >>> scale_amount[i];
      scaled_sat[i] = sat16(40'(scaled[i]));
    end
  end

  logic signed [15:0] gain_minus        [3];
  logic signed [15:0] gain_plus         [3];
  logic signed [15:0] gain_minus_late   [3];
  logic signed [15:0] gain_plus_late    [3];
  logic signed [15:0] chi_weight        [4];

  always_ff @(posedge clk) begin
    if (stage_valid[11]) gain_minus <= scaled_sat;
    if (stage_valid[12]) gain_plus  <= scaled_sat;
    if (stage_valid[13]) begin
      for (int i = 0; i < 3; i++) begin
        chi_weight[i] <= scaled_sat[i];
      end
    end
    if (stage_valid[14]) chi_weight[3]   <= scaled_sat[0];
    if (stage_valid[15]) gain_minus_late <= gain_minus;
    if (stage_valid[16]) gain_plus_late  <= gain_plus;
  end

  // --------------------------------------------------------------------------
  // Offsets 12 to 18: covariance update
  // --------------------------------------------------------------------------

  // Set one (c00, c01, c02 from K0) runs at offsets 12 and 13, set two (c11,
  // c12, c22 from K1 and K2) at 14 and 15, sigma -1 first in each.
  logic        cov_set_two;
  logic        cov_plus;
  logic [15:0] cov_a       [3];
  logic [15:0] cov_b       [3];
  logic [31:0] cov_product [3];

  assign cov_set_two = stage_valid[14] || stage_valid[15];
  assign cov_plus    = stage_valid[13] || stage_valid[15];

  always_comb begin
    logic [2:0][15:0] gains;
    logic [2:0][15:0] weights;

    for (int i = 0; i < 3; i++) begin
      gains[i] = cov_plus ? gain_plus[i] : gain_minus[i];
    end
    weights = cov_plus ? weights3.plus : weights3.minus;

    if (!cov_set_two) begin
      for (int i = 0; i < 3; i++) begin
        cov_a[i] = gains[0];
        cov_b[i] = weights[i];
      end
    end else begin
      cov_a[0] = gains[1];
      cov_b[0] = weights[1];
      cov_a[1] = gains[1];
      cov_b[1] = weights[2];
      cov_a[2] = gains[2];
      cov_b[2] = weights[2];
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_cov
    tf_mul16 #(
      .A_SIGNED (1'b1),
      .B_SIGNED (1'b1)
    ) u_mul (
      .clk            (clk),
      .enable_partial (|stage_valid[15:12]),
      .enable_product (|stage_valid[16:13]),
      .a              (cov_a[i]),
      .b              (cov_b[i]),
      .product        (cov_product[i])
    );
  end

  // Products leave two cycles later: set one at 14 and 15, set two at 16 and
  // 17. The parent's codes come from parent3 up to offset 16 and from parent4
  // at 17.
  localparam int SET_ONE_TERM [3] = '{0, 3, 4};
  localparam int SET_TWO_TERM [3] = '{1, 5, 2};

  logic        update_set_two;
  logic [59:0] update_codes;

  assign update_set_two = stage_valid[16] || stage_valid[17];
  assign update_codes   = stage_valid[17] ? parent4.cov : parent3.cov;

  // Each result is kept as {sign, magnitude} with the magnitude clamped to
  // 0..32767, as packing needs it. A diagonal term has no sign.
  logic [15:0] updated [3];

  always_comb begin
    int                 term;
    logic               diagonal;
    logic [9:0]         code;
    logic signed [16:0] previous;
    logic signed [16:0] correction;
    logic signed [17:0] difference;
    logic signed [17:0] negated;

    for (int i = 0; i < 3; i++) begin
      term       = update_set_two ? SET_TWO_TERM[i] : SET_ONE_TERM[i];
      diagonal   = (term < 3);
      code       = cov_code(update_codes, term);
      previous   = diagonal ? unpack_diag(code) : unpack_offdiag(code);
      correction = $signed(cov_product[i][31:15]);
      difference = previous - correction;
      negated    = correction - previous;

      if (!difference[17]) begin
        updated[i] = {1'b0, (difference > 18'sd32767) ? 15'h7fff : difference[14:0]};
      end else if (diagonal) begin
        updated[i] = 16'd0;
      end else begin
        updated[i] = {1'b1, (negated > 18'sd32767) ? 15'h7fff : negated[14:0]};
      end
    end
  end

  logic [15:0] updated_minus [6];
  logic [15:0] updated_plus  [6];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (stage_valid[14]) updated_minus[SET_ONE_TERM[i]] <= updated[i];
      if (stage_valid[15]) updated_plus [SET_ONE_TERM[i]] <= updated[i];
      if (stage_valid[16]) updated_minus[SET_TWO_TERM[i]] <= updated[i];
      if (stage_valid[17]) updated_plus [SET_TWO_TERM[i]] <= updated[i];
    end
  end

  // Pack sigma -1 at offset 17 and +1 at 18. An empty road passes the
  // parent's codes through unchanged.
  logic [59:0] packed_now;

  always_comb begin
    for (int term = 0; term < 6; term++) begin
      logic [15:0] value;
      value = stage_valid[17] ? updated_minus[term] : updated_plus[term];
      if (term < 3) begin
        packed_now[59 - 10*term -: 10] = pack_diag(value[14:0]);
      end else begin
        packed_now[59 - 10*term -: 10] = pack_offdiag(value[15], value[14:0]);
      end
    end
  end

  logic [59:0] packed_minus;
  logic [59:0] packed_plus;

  always_ff @(posedge clk) begin
    if (stage_valid[17]) packed_minus <= packed_now;
    if (stage_valid[18]) packed_plus  <= (parent4.hit_valid == 2'b00) ? parent4.cov : packed_now;
  end

  // --------------------------------------------------------------------------
  // Child stream
  // --------------------------------------------------------------------------

  // From offset 14 the children pass one a cycle, slot k at offset 14+k.
  // child_at[j][k] marks slot k at stream step j (offset 14+j+k).
  logic [3:0] child_at [5];

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      for (int k = 0; k < 4; k++) begin
        child_at[j][k] = stage_valid[14 + j + k];
      end
    end
  end

  logic signed [15:0] stream_residual1;
  logic signed [15:0] stream_residual2;

  always_ff @(posedge clk) begin
    if (|child_at[0]) begin
      for (int k = 0; k < 4; k++) begin
        if (child_at[0][k]) stream_residual1 <= residual2[k];
      end
    end
    if (|child_at[1]) stream_residual2 <= stream_residual1;
  end

  // --------------------------------------------------------------------------
  // Child stream: chi-square
  // --------------------------------------------------------------------------

  logic [15:0] chi_a;
  logic [31:0] chi_product;

  always_comb begin
    chi_a = '0;
    for (int k = 0; k < 4; k++) begin
      if (child_at[1][k]) chi_a = chi_weight[k];
    end
  end

  tf_mul16 #(
    .A_SIGNED (1'b1),
    .B_SIGNED (1'b1)
  ) u_mul_chi (
    .clk            (clk),
    .enable_partial (|child_at[1]),
    .enable_product (|child_at[2]),
    .a              (chi_a),
    .b              (stream_residual1),
    .product        (chi_product)
  );

  logic [26:0] chi_increment;
  logic [27:0] chi_sum;
  logic [11:0] chi2_next;

  assign chi_increment = (parent4.hit_valid == 2'b00) ? 27'(miss_pen) : 27'(chi_product[31:6]);
  assign chi_sum       = 28'(parent4.chi2) + 28'(chi_increment);

  always_ff @(posedge clk) begin
    if (|child_at[3]) chi2_next <= (chi_sum > 28'd4095) ? 12'd4095 : chi_sum[11:0];
  end

  // --------------------------------------------------------------------------
  // Child stream: state
  // --------------------------------------------------------------------------

  logic [31:0] state_product [3];

  for (genvar i = 0; i < 3; i++) begin : g_state
    logic [15:0] gain;

    assign gain = (child_at[2][1] || child_at[2][3]) ? gain_plus_late[i] : gain_minus_late[i];

    // K*r + 2^14, so that the state update rounds to nearest
    tf_mul16 #(
      .A_SIGNED (1'b1),
      .B_SIGNED (1'b1),
      .ADDEND   (16'd16384)
    ) u_mul (
      .clk            (clk),
      .enable_partial (|child_at[2]),
      .enable_product (|child_at[3]),
      .a              (gain),
      .b              (stream_residual2),
      .product        (state_product[i])
    );
  end

  // parent4 holds until offset 20, the finish copy serves the last slot at 21
  parent_t finish;

  always_ff @(posedge clk) begin
    if (|child_at[3]) finish <= parent4;
  end

  // --------------------------------------------------------------------------
  // Children out
  // --------------------------------------------------------------------------

  logic [3:0]         slot_valid;
  logic               out_fire;
  logic               out_sigma;
  logic               out_hit;
  logic signed [17:0] x_sum;
  logic signed [17:0] s_sum;
  logic signed [17:0] t_sum;
  logic signed [15:0] x_next;
  logic signed [11:0] s_next;
  logic signed [13:0] t_next;
  logic [7:0]         lat_next;
  logic [3:0]         hits_next;
  logic               road_empty;

  assign road_empty = (finish.hit_valid == 2'b00);
  assign slot_valid = {1'b1, |finish.hit_valid, &finish.hit_valid, &finish.hit_valid};
  assign out_fire   = |(child_at[4] & slot_valid);
  assign out_sigma  = (child_at[4][1] || child_at[4][3]) && !road_empty;
  assign out_hit    = (child_at[4][2] || child_at[4][3]) && (&finish.hit_valid);

  assign x_sum = 18'(finish.x) + 18'($signed(state_product[0][31:15]));
  assign s_sum = 18'(finish.s) + 18'($signed(state_product[1][31:15]));
  assign t_sum = 18'(finish.t) + 18'($signed(state_product[2][31:15]));

  assign x_next = (x_sum > 18'sd32767) ? 16'sh7fff : (x_sum < -18'sd32768) ? 16'sh8000 : x_sum[15:0];
  assign s_next = (s_sum > 18'sd2047)  ? 12'sh7ff  : (s_sum < -18'sd2048)  ? 12'sh800  : s_sum[11:0];
  assign t_next = (t_sum > 18'sd8191)  ? 14'sh1fff : (t_sum < -18'sd8192)  ? 14'sh2000 : t_sum[13:0];

  always_comb begin
    lat_next                 = finish.lat;
    lat_next[finish.layer]   = out_sigma;
    hits_next                = road_empty ? finish.hits : finish.hits + 4'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      child_valid <= 1'b0;
    end else begin
      child_valid <= out_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (out_fire) begin
      child_record <= {x_next, s_next, t_next,
                       (child_at[4][0] || child_at[4][2]) ? packed_minus : packed_plus,
                       chi2_next, lat_next, hits_next, 2'b00};
      child_key    <= {chi2_next, finish.rank, out_hit, out_sigma};
      child_cand   <= finish.cand;
      child_last   <= child_at[4][3];
    end
  end

endmodule
