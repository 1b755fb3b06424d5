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

  typedef struct packed {
    logic signed [15:0] x;
    logic signed [11:0] s;
    logic signed [13:0] t;
  } state_t;

  // lat has the bit of the update's layer cleared, hits already counts the
  // new hit unless the road is empty.
  typedef struct packed {
    logic [7:0] lat;
    logic [2:0] layer;
    logic [3:0] hits;
    logic [1:0] rank;
    logic [2:0] cand;
    logic [1:0] hit_valid;
  } tail_t;

  typedef struct packed {
    logic [2:0][15:0] minus;
    logic [2:0][15:0] plus;
  } weights_t;

  // Covariance codes keep the record's order: c00, c11, c22, c01, c02, c12.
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

  // l times a value, as shifts and adds (l is 1 to 7)
  function automatic logic signed [24:0] times_layer(input logic signed [21:0] value,
                                                     input logic [2:0] layer);
    logic signed [24:0] wide;
    wide = 25'(value);
    return (layer[0] ? wide : 25'sd0) + (layer[1] ? (wide <<< 1) : 25'sd0)
         + (layer[2] ? (wide <<< 2) : 25'sd0);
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
  // Parent fields
  // --------------------------------------------------------------------------

  // Each field is carried only up to its last use. State and tail reach the
  // children at offsets 18 to 21, the codes the covariance update at 17, the
  // times the drift products at 8 and the wires the residuals at 10.
  state_t       issued_state;
  tail_t        issued_tail;
  logic [15:0]  issued_time_first;
  logic [15:0]  issued_time_last;
  logic [5:0]   issued_wire_first;
  logic [5:0]   issued_wire_last;

  always_comb begin
    issued_state.x = issue_record[127:112];
    issued_state.s = issue_record[111:100];
    issued_state.t = issue_record[99:86];

    issued_tail.lat              = issue_record[13:6];
    issued_tail.lat[issue_layer] = 1'b0;
    issued_tail.layer            = issue_layer;
    issued_tail.hits             = issue_record[5:2] + 4'(|issue_hit_valid);
    issued_tail.rank             = issue_rank;
    issued_tail.cand             = issue_cand;
    issued_tail.hit_valid        = issue_hit_valid;
  end

  // Slots 0 and 1 take hit A when both hits are valid. Slots 2 and 3 take the
  // last valid hit, and slot 3 alone carries an empty road.
  assign issued_time_first = issue_hit_time[15:0];
  assign issued_time_last  = issue_hit_valid[1] ? issue_hit_time[31:16] : issue_hit_time[15:0];
  assign issued_wire_first = issue_hit_wire[5:0];
  assign issued_wire_last  = issue_hit_valid[1] ? issue_hit_wire[11:6] : issue_hit_wire[5:0];

  state_t       state_hold [6];
  tail_t        tail_hold  [6];
  logic [11:0]  chi2_hold  [5];
  logic [59:0]  codes_hold [4];
  logic [29:0]  codes_late;
  logic [31:0]  time_hold  [2];
  logic [11:0]  wire_hold  [3];

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      state_hold[0] <= issued_state;
      tail_hold[0]  <= issued_tail;
      chi2_hold[0]  <= issue_record[25:14];
      codes_hold[0] <= issue_record[85:26];
      time_hold[0]  <= {issued_time_last, issued_time_first};
      wire_hold[0]  <= {issued_wire_last, issued_wire_first};
    end

    if (stage_valid[4]) begin
      state_hold[1] <= state_hold[0];
      tail_hold[1]  <= tail_hold[0];
      chi2_hold[1]  <= chi2_hold[0];
      codes_hold[1] <= codes_hold[0];
      time_hold[1]  <= time_hold[0];
      wire_hold[1]  <= wire_hold[0];
    end

    if (stage_valid[8]) begin
      state_hold[2] <= state_hold[1];
      tail_hold[2]  <= tail_hold[1];
      chi2_hold[2]  <= chi2_hold[1];
      codes_hold[2] <= codes_hold[1];
      wire_hold[2]  <= wire_hold[1];
    end

    if (stage_valid[12]) begin
      state_hold[3] <= state_hold[2];
      tail_hold[3]  <= tail_hold[2];
      chi2_hold[3]  <= chi2_hold[2];
      codes_hold[3] <= codes_hold[2];
    end

    // Only c11, c22 and c12 are still updated at offset 17.
    if (stage_valid[16]) begin
      state_hold[4] <= state_hold[3];
      tail_hold[4]  <= tail_hold[3];
      chi2_hold[4]  <= chi2_hold[3];
      codes_late    <= {codes_hold[3][49:30], codes_hold[3][9:0]};
    end

    if (stage_valid[17]) begin
      state_hold[5] <= state_hold[4];
      tail_hold[5]  <= tail_hold[4];
    end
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

  assign c00 = unpack_diag   (cov_code(issue_record[85:26], 0));
  assign c11 = unpack_diag   (cov_code(issue_record[85:26], 1));
  assign c22 = unpack_diag   (cov_code(issue_record[85:26], 2));
  assign c01 = unpack_offdiag(cov_code(issue_record[85:26], 3));
  assign c02 = unpack_offdiag(cov_code(issue_record[85:26], 4));
  assign c12 = unpack_offdiag(cov_code(issue_record[85:26], 5));

  // u = C H^T, with the part without sigma shared by both signs
  logic signed [20:0] common0;
  logic signed [20:0] common1;
  logic signed [20:0] common2;

  assign common0 = 21'(c00) + 21'(times_layer(22'(c01), issue_layer));
  assign common1 = 21'(c01) + 21'(times_layer(22'(c11), issue_layer));
  assign common2 = 21'(c02) + 21'(times_layer(22'(c12), issue_layer));

  logic signed [20:0] u0_minus;
  logic signed [20:0] u1_minus;
  logic signed [20:0] u2_minus;
  logic signed [20:0] u0_plus;
  logic signed [20:0] u1_plus;
  logic signed [20:0] u2_plus;

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      u0_minus <= common0 - 21'(c02);
      u1_minus <= common1 - 21'(c12);
      u2_minus <= common2 - 21'(c22);
      u0_plus  <= common0 + 21'(c02);
      u1_plus  <= common1 + 21'(c12);
      u2_plus  <= common2 + 21'(c22);
    end
  end

  // --------------------------------------------------------------------------
  // Offset 1: innovation variance and weights
  // --------------------------------------------------------------------------

  logic [2:0]         layer;
  logic signed [17:0] hit_variance;
  logic signed [24:0] sum_minus;
  logic signed [24:0] sum_plus;

  assign layer        = tail_hold[0].layer;
  assign hit_variance = $signed({2'b0, v_hit});
  assign sum_minus    = 25'(u0_minus) + times_layer(22'(u1_minus), layer) - 25'(u2_minus) + 25'(hit_variance);
  assign sum_plus     = 25'(u0_plus)  + times_layer(22'(u1_plus),  layer) + 25'(u2_plus)  + 25'(hit_variance);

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
  // Offsets 8 to 14: drift distances, gains and chi-square weights
  // --------------------------------------------------------------------------

  // Three multipliers take the two drift products at offset 8 (multipliers 1
  // and 2), v*y1 of sigma -1 at offset 9 and of +1 at offset 10, then r*y1 of
  // slots 0 to 2 at offset 11 and of slot 3 at offset 12 (multiplier 0).
  // Each multiplier thus serves one update within four offsets, so that
  // updates four or more cycles apart never meet on it.
  logic [15:0] gain_a       [3];
  logic [15:0] gain_b       [3];
  logic [31:0] gain_product [3];
  logic signed [15:0] residual1 [4];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (i != 0 && stage_valid[8]) begin
        gain_a[i] = (i == 1) ? time_hold[1][15:0] : time_hold[1][31:16];
        gain_b[i] = vdrift;
      end else if (stage_valid[9]) begin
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

    if (i == 0) begin : g_late
      assign enable_partial = |stage_valid[12:9];
      assign enable_product = |stage_valid[13:10];
    end else begin : g_early
      assign enable_partial = |stage_valid[11:8];
      assign enable_product = |stage_valid[12:9];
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
  // Offset 10: residuals
  // --------------------------------------------------------------------------

  logic signed [16:0] drift_first;
  logic signed [16:0] drift_last;
  logic signed [17:0] prediction;
  logic [5:0]         wire_first;
  logic [5:0]         wire_last;
  logic signed [18:0] position_first;
  logic signed [18:0] position_last;

  assign drift_first = $signed(gain_product[1][31:15]);
  assign drift_last  = $signed(gain_product[2][31:15]);
  assign prediction  = 18'(state_hold[2].x) + 18'(times_layer(22'(state_hold[2].s), tail_hold[2].layer));
  assign wire_first  = wire_hold[2][5:0];
  assign wire_last   = wire_hold[2][11:6];

  assign position_first = 19'($signed({1'b0, wire_first, 9'd0})) + (tail_hold[2].layer[0] ? 19'sd512 : 19'sd256);
  assign position_last  = 19'($signed({1'b0, wire_last,  9'd0})) + (tail_hold[2].layer[0] ? 19'sd512 : 19'sd256);

  logic signed [21:0] offset_first;
  logic signed [21:0] offset_last;
  logic signed [21:0] drift_minus_t_first;
  logic signed [21:0] drift_minus_t_last;
  logic signed [21:0] residual_sum [4];

  assign offset_first        = 22'(position_first) - 22'(prediction);
  assign offset_last         = 22'(position_last)  - 22'(prediction);
  assign drift_minus_t_first = 22'(drift_first) - 22'(state_hold[2].t);
  assign drift_minus_t_last  = 22'(drift_last)  - 22'(state_hold[2].t);

  assign residual_sum[0] = offset_first - drift_minus_t_first;
  assign residual_sum[1] = offset_first + drift_minus_t_first;
  assign residual_sum[2] = offset_last  - drift_minus_t_last;
  assign residual_sum[3] = offset_last  + drift_minus_t_last;

  // An empty road gets r = 0, so that its child keeps x, s and t. Slot 0
  // enters the child stream at offset 14 straight from the first register,
  // the later slots wait in the second.
  logic signed [15:0] residual2 [1:3];

  always_ff @(posedge clk) begin
    if (stage_valid[10]) begin
      for (int k = 0; k < 3; k++) begin
        residual1[k] <= sat16(40'(residual_sum[k]));
      end
      residual1[3] <= (tail_hold[2].hit_valid == 2'b00) ? 16'sd0 : sat16(40'(residual_sum[3]));
    end
    if (stage_valid[13]) begin
      for (int k = 1; k < 4; k++) begin
        residual2[k] <= residual1[k];
      end
    end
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
      .A_SIGNED    (1'b1),
      .B_SIGNED    (1'b1),
      .PRODUCT_LSB (15)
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
  // 17. Slot 0 holds c00 or c11, slot 1 c01 or c12, slot 2 c02 or c22.
  localparam int SET_ONE_TERM [3] = '{0, 3, 4};
  localparam int SET_TWO_TERM [3] = '{1, 5, 2};

  logic        update_set_two;
  logic        update_empty;
  logic [59:0] update_codes;

  assign update_set_two = stage_valid[16] || stage_valid[17];
  assign update_empty   = stage_valid[17] ? (tail_hold[4].hit_valid == 2'b00)
                                          : (tail_hold[3].hit_valid == 2'b00);

  always_comb begin
    update_codes = codes_hold[3];
    if (stage_valid[17]) begin
      update_codes[49:30] = codes_late[29:10];
      update_codes[9:0]   = codes_late[9:0];
    end
  end

  // Each result is kept as {sign, magnitude} with the magnitude clamped to
  // 0..32767, as packing needs it. A diagonal term has no sign. An empty
  // road takes no correction and keeps the sign of the parent's code, so
  // that a negative zero packs back to itself.
  logic [15:0] updated_now [3];
  logic [15:0] updated     [3];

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
      correction = update_empty ? 17'sd0 : $signed(cov_product[i][31:15]);
      difference = previous - correction;
      negated    = correction - previous;

      if (!difference[17]) begin
        updated_now[i] = {!diagonal && update_empty && code[9],
                          (difference > 18'sd32767) ? 15'h7fff : difference[14:0]};
      end else if (diagonal) begin
        updated_now[i] = 16'd0;
      end else begin
        updated_now[i] = {1'b1, (negated > 18'sd32767) ? 15'h7fff : negated[14:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|stage_valid[17:14]) updated <= updated_now;
  end

  // Packing follows one cycle later. The codes of set one wait in an early
  // register, so that each sign's full set is written at once, at offset 17
  // for sigma -1 and 18 for +1, and holds through that sign's children.
  logic        pack_set_two;
  logic [29:0] packed_now;

  assign pack_set_two = stage_valid[17] || stage_valid[18];

  always_comb begin
    packed_now[29:20] = pack_diag(updated[0][14:0]);
    packed_now[19:10] = pack_offdiag(updated[1][15], updated[1][14:0]);
    packed_now[9:0]   = pack_set_two ? pack_diag(updated[2][14:0])
                                     : pack_offdiag(updated[2][15], updated[2][14:0]);
  end

  logic [29:0] early_minus;
  logic [29:0] early_plus;
  logic [59:0] packed_minus;
  logic [59:0] packed_plus;

  always_ff @(posedge clk) begin
    if (stage_valid[15]) early_minus  <= packed_now;
    if (stage_valid[16]) early_plus   <= packed_now;
    if (stage_valid[17]) packed_minus <= {early_minus[29:20], packed_now[29:20], packed_now[9:0],
                                          early_minus[19:0], packed_now[19:10]};
    if (stage_valid[18]) packed_plus  <= {early_plus[29:20], packed_now[29:20], packed_now[9:0],
                                          early_plus[19:0], packed_now[19:10]};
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
    if (child_at[0][0]) stream_residual1 <= residual1[0];
    for (int k = 1; k < 4; k++) begin
      if (child_at[0][k]) stream_residual1 <= residual2[k];
    end
    if (|child_at[1]) stream_residual2 <= stream_residual1;
  end

  // --------------------------------------------------------------------------
  // Child stream: chi-square
  // --------------------------------------------------------------------------

  // r and a share a sign, because y1 is positive, so r*a is never negative.
  // When both lie outside -512..511 the product is at least 2^18 and chi2
  // saturates. Otherwise one of them fits 10 bits and becomes the narrow
  // operand of the multiplier.
  logic signed [15:0] chi_weight_now;
  logic               residual_narrow;
  logic               weight_narrow;
  logic [15:0]        chi_wide;
  logic [15:0]        chi_narrow;
  logic [31:0]        chi_product;

  always_comb begin
    chi_weight_now = '0;
    for (int k = 0; k < 4; k++) begin
      if (child_at[1][k]) chi_weight_now = chi_weight[k];
    end
  end

  assign residual_narrow = (stream_residual1[15:9] == {7{stream_residual1[9]}});
  assign weight_narrow   = (chi_weight_now[15:9] == {7{chi_weight_now[9]}});
  assign chi_narrow      = residual_narrow ? stream_residual1 : chi_weight_now;
  assign chi_wide        = residual_narrow ? chi_weight_now : stream_residual1;

  tf_mul16 #(
    .A_SIGNED    (1'b1),
    .B_SIGNED    (1'b1),
    .B_WIDTH     (10),
    .PRODUCT_MSB (25),
    .PRODUCT_LSB (6)
  ) u_mul_chi (
    .clk            (clk),
    .enable_partial (|child_at[1]),
    .enable_product (|child_at[2]),
    .a              (chi_wide),
    .b              (chi_narrow),
    .product        (chi_product)
  );

  logic chi_saturate1;
  logic chi_saturate2;

  always_ff @(posedge clk) begin
    if (|child_at[1]) chi_saturate1 <= !residual_narrow && !weight_narrow;
    if (|child_at[2]) chi_saturate2 <= chi_saturate1;
  end

  logic [19:0] chi_increment;
  logic [20:0] chi_sum;
  logic [11:0] chi2_next;

  always_comb begin
    if (tail_hold[4].hit_valid == 2'b00) begin
      chi_increment = 20'(miss_pen);
    end else if (chi_saturate2) begin
      chi_increment = 20'd4095;
    end else begin
      chi_increment = chi_product[25:6];
    end
  end

  assign chi_sum = 21'(chi2_hold[4]) + 21'(chi_increment);

  always_ff @(posedge clk) begin
    if (|child_at[3]) chi2_next <= (chi_sum > 21'd4095) ? 12'd4095 : chi_sum[11:0];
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
      .A_SIGNED    (1'b1),
      .B_SIGNED    (1'b1),
      .ADDEND      (16'd16384),
      .PRODUCT_LSB (15)
    ) u_mul (
      .clk            (clk),
      .enable_partial (|child_at[2]),
      .enable_product (|child_at[3]),
      .a              (gain),
      .b              (stream_residual2),
      .product        (state_product[i])
    );
  end

  // --------------------------------------------------------------------------
  // Children out
  // --------------------------------------------------------------------------

  state_t             finish_state;
  tail_t              finish_tail;
  logic [3:0]         slot_valid;
  logic               out_fire;
  logic               out_sigma;
  logic               out_hit;
  logic               road_empty;
  logic signed [17:0] x_sum;
  logic signed [17:0] s_sum;
  logic signed [17:0] t_sum;
  logic signed [15:0] x_next;
  logic signed [11:0] s_next;
  logic signed [13:0] t_next;
  logic [7:0]         lat_next;

  assign finish_state = state_hold[5];
  assign finish_tail  = tail_hold[5];

  assign road_empty = (finish_tail.hit_valid == 2'b00);
  assign slot_valid = {1'b1, |finish_tail.hit_valid, &finish_tail.hit_valid, &finish_tail.hit_valid};
  assign out_fire   = |(child_at[4] & slot_valid);
  assign out_sigma  = (child_at[4][1] || child_at[4][3]) && !road_empty;
  assign out_hit    = (child_at[4][2] || child_at[4][3]) && (&finish_tail.hit_valid);

  assign x_sum = 18'(finish_state.x) + 18'($signed(state_product[0][31:15]));
  assign s_sum = 18'(finish_state.s) + 18'($signed(state_product[1][31:15]));
  assign t_sum = 18'(finish_state.t) + 18'($signed(state_product[2][31:15]));

  assign x_next = (x_sum > 18'sd32767) ? 16'sh7fff : (x_sum < -18'sd32768) ? 16'sh8000 : x_sum[15:0];
  assign s_next = (s_sum > 18'sd2047)  ? 12'sh7ff  : (s_sum < -18'sd2048)  ? 12'sh800  : s_sum[11:0];
  assign t_next = (t_sum > 18'sd8191)  ? 14'sh1fff : (t_sum < -18'sd8192)  ? 14'sh2000 : t_sum[13:0];

  always_comb begin
    lat_next                    = finish_tail.lat;
    lat_next[finish_tail.layer] = out_sigma;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      child_valid <= 1'b0;
    end else begin
      child_valid <= out_fire;
    end
  end

  // Bits 1:0 of a record are always zero and need no register.
  logic [125:0] child_fields;

  always_ff @(posedge clk) begin
    if (out_fire) begin
      child_fields <= {x_next, s_next, t_next,
                       (child_at[4][0] || child_at[4][2]) ? packed_minus : packed_plus,
                       chi2_next, lat_next, finish_tail.hits};
      child_key    <= {chi2_next, finish_tail.rank, out_hit, out_sigma};
      child_cand   <= finish_tail.cand;
      child_last   <= child_at[4][3];
    end
  end

  assign child_record = {child_fields, 2'b00};

endmodule
