// ============================================================================
// tf_engine_regs.sv
// Engine fit parameters, counters and status words
// ============================================================================

module tf_engine_regs (
  input  logic        clk,
  input  logic        rst_n,

  // parameter bus
  input  logic        par_we,
  input  logic [3:0]  par_addr,
  input  logic [15:0] par_data,

  output logic [15:0] vdrift,
  output logic [15:0] v_hit,
  output logic [15:0] p_x,
  output logic [15:0] p_s,
  output logic [15:0] p_t,
  output logic [15:0] p_xt,
  output logic [15:0] seed_d,
  output logic [11:0] miss_pen,
  output logic [3:0]  min_hits,
  output logic [3:0]  cand_max,

  // status bus
  input  logic        sts_req,
  input  logic [3:0]  sts_addr,
  output logic [15:0] sts_data,
  output logic        sts_ack,

  // state
  input  logic        busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [8:0]  slots_free,

  // counter increments
  input  logic        inc_window,
  input  logic        inc_update,
  input  logic [2:0]  inc_lane_cycles,
  input  logic        inc_candidate,
  input  logic [6:0]  inc_cand_dropped,
  input  logic        inc_hit_accepted,
  input  logic        inc_hit_repeated,
  input  logic        inc_road_extra,
  input  logic        inc_window_late,
  input  logic        inc_segment,
  input  logic        inc_seg_rejected,
  input  logic        inc_seg_outside
);

  // ==========================================================================
  // Parameter numbers
  // ==========================================================================

  localparam logic [3:0] PAR_VDRIFT   = 4'd0;
  localparam logic [3:0] PAR_V_HIT    = 4'd1;
  localparam logic [3:0] PAR_P_X      = 4'd2;
  localparam logic [3:0] PAR_P_S      = 4'd3;
  localparam logic [3:0] PAR_P_T      = 4'd4;
  localparam logic [3:0] PAR_P_XT     = 4'd5;
  localparam logic [3:0] PAR_SEED_D   = 4'd6;
  localparam logic [3:0] PAR_MISS_PEN = 4'd7;
  localparam logic [3:0] PAR_MIN_HITS = 4'd8;
  localparam logic [3:0] PAR_CAND_MAX = 4'd9;

  // ==========================================================================
  // Fit parameters
  // ==========================================================================

  // DUP_DX and DUP_DS belong to the merge unit and are not held here. MISS_PEN
  // keeps its low 12 bits and MIN_HITS and CAND_MAX their low 4, which is all
  // that the lanes and the manager read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vdrift   <= 16'd17164;
      v_hit    <= 16'd256;
      p_x      <= 16'd5461;
      p_s      <= 16'd4096;
      p_t      <= 16'd5461;
      p_xt     <= 16'd5400;
      seed_d   <= 16'd128;
      miss_pen <= 12'd64;
      min_hits <= 4'd6;
      cand_max <= 4'd8;
    end else if (par_we) begin
      case (par_addr)
        PAR_VDRIFT:   vdrift   <= par_data;
        PAR_V_HIT:    v_hit    <= par_data;
        PAR_P_X:      p_x      <= par_data;
        PAR_P_S:      p_s      <= par_data;
        PAR_P_T:      p_t      <= par_data;
        PAR_P_XT:     p_xt     <= par_data;
        PAR_SEED_D:   seed_d   <= par_data;
        PAR_MISS_PEN: miss_pen <= par_data[11:0];
        PAR_MIN_HITS: min_hits <= par_data[3:0];
        PAR_CAND_MAX: cand_max <= par_data[3:0];
        default:      ;
      endcase
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [15:0] count_window;
  logic [31:0] count_updates;
  logic [31:0] count_lane_cycles;
  logic [15:0] count_candidates;
  logic [15:0] count_cand_dropped;
  logic [15:0] count_hits_accepted;
  logic [15:0] count_hits_repeated;
  logic [15:0] count_road_extra;
  logic [15:0] count_windows_late;
  logic [15:0] count_segments;
  logic [15:0] count_seg_rejected;
  logic [15:0] count_seg_outside;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_window        <= '0;
      count_updates       <= '0;
      count_lane_cycles   <= '0;
      count_candidates    <= '0;
      count_cand_dropped  <= '0;
      count_hits_accepted <= '0;
      count_hits_repeated <= '0;
      count_road_extra    <= '0;
      count_windows_late  <= '0;
      count_segments      <= '0;
      count_seg_rejected  <= '0;
      count_seg_outside   <= '0;
    end else begin
      if (inc_window)             count_window        <= count_window + 16'd1;
      if (inc_update)             count_updates       <= count_updates + 32'd1;
      if (inc_lane_cycles != '0)  count_lane_cycles   <= count_lane_cycles + 32'(inc_lane_cycles);
      if (inc_candidate)          count_candidates    <= count_candidates + 16'd1;
      if (inc_cand_dropped != '0) count_cand_dropped  <= count_cand_dropped + 16'(inc_cand_dropped);
      if (inc_hit_accepted)       count_hits_accepted <= count_hits_accepted + 16'd1;
      if (inc_hit_repeated)       count_hits_repeated <= count_hits_repeated + 16'd1;
      if (inc_road_extra)         count_road_extra    <= count_road_extra + 16'd1;
      if (inc_window_late)        count_windows_late  <= count_windows_late + 16'd1;
      if (inc_segment)            count_segments      <= count_segments + 16'd1;
      if (inc_seg_rejected)       count_seg_rejected  <= count_seg_rejected + 16'd1;
      if (inc_seg_outside)        count_seg_outside   <= count_seg_outside + 16'd1;
    end
  end

  // ==========================================================================
  // Status read
  // ==========================================================================

  logic [15:0] status_word;

  always_comb begin
    case (sts_addr)
      4'd0:    status_word = {13'd0, bist_fail, bist_done, busy};
      4'd1:    status_word = count_window;
      4'd2:    status_word = count_updates[15:0];
      4'd3:    status_word = count_updates[31:16];
      4'd4:    status_word = count_lane_cycles[15:0];
      4'd5:    status_word = count_lane_cycles[31:16];
      4'd6:    status_word = count_candidates;
      4'd7:    status_word = count_cand_dropped;
      4'd8:    status_word = count_hits_accepted;
      4'd9:    status_word = count_hits_repeated;
      4'd10:   status_word = count_road_extra;
      4'd11:   status_word = count_windows_late;
      4'd12:   status_word = count_segments;
      4'd13:   status_word = count_seg_rejected;
      4'd14:   status_word = {7'd0, slots_free};
      default: status_word = count_seg_outside;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_ack <= 1'b0;
    end else begin
      sts_ack <= sts_req;
    end
  end

  always_ff @(posedge clk) begin
    if (sts_req) sts_data <= status_word;
  end

endmodule
