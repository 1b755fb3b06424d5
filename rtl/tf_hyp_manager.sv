// ============================================================================
// tf_hyp_manager.sv
// Candidate seeding, update issue, deadline and retirement
// ============================================================================

module tf_hyp_manager #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  // fit parameters
  input  logic [15:0]      vdrift,
  input  logic [15:0]      p_x,
  input  logic [15:0]      p_s,
  input  logic [15:0]      p_t,
  input  logic [15:0]      p_xt,
  input  logic [15:0]      seed_d,
  input  logic [3:0]       min_hits,
  input  logic [3:0]       cand_max,
  input  logic [13:0]      time_low,
  input  logic [13:0]      time_high,
  input  logic             bist_active,

  // ingress
  input  logic             swap,
  input  logic [287:0]     read_map,

  // reading bank of the hit buffer
  output logic             hit_read_req,
  output logic [7:0]       hit_read_addr,
  input  logic [31:0]      hit_read_data,
  output logic             hit_reads_done,

  // store port A and group release
  output logic             store_read_req,
  output logic [7:0]       store_read_slot,
  output logic             store_read_free,
  input  logic [127:0]     store_read_data,
  output logic             store_release_req,
  output logic [5:0]       store_release_group,

  // store port B
  output logic             store_write_req,
  output logic [7:0]       store_write_slot,
  output logic [127:0]     store_write_data,
  input  logic [5:0]       free_group,

  // prune
  output logic             open_req,
  output logic [2:0]       open_cand,
  output logic [2:0]       open_updates,
  input  logic             list_free,
  input  logic             prune_idle,
  input  logic             survivor_req,
  input  logic [7:0]       survivor_slot,
  input  logic [127:0]     survivor_data,
  input  logic [2:0]       survivor_cand,
  input  logic [1:0]       survivor_rank,
  input  logic             survivor_last,

  // lanes
  output logic [LANES-1:0] issue_valid,
  input  logic [LANES-1:0] issue_ready,
  output logic [127:0]     issue_record,
  output logic [2:0]       issue_layer,
  output logic [1:0]       issue_rank,
  output logic [2:0]       issue_cand,
  output logic [1:0]       issue_hit_valid,
  output logic [11:0]      issue_hit_wire,
  output logic [31:0]      issue_hit_time,

  // segment beats
  output logic             seg_valid,
  output logic             seg_eow,
  output logic             seg_last,
  output logic [15:0]      seg_data,

  output logic             busy,

  // counter increments
  output logic             inc_window,
  output logic             inc_update,
  output logic [2:0]       inc_lane_cycles,
  output logic             inc_candidate,
  output logic [6:0]       inc_cand_dropped,
  output logic             inc_road_extra,
  output logic             inc_window_late,
  output logic             inc_segment,
  output logic             inc_seg_rejected,
  output logic             inc_seg_outside
);

  localparam int          CANDS         = 8;
  localparam int          WIRES         = 36;
  localparam int          SEED_BITS     = 2 * WIRES;
  localparam int          LANE_BITS     = (LANES > 1) ? $clog2(LANES) : 1;
  localparam logic [9:0]  DEADLINE      = 10'd464;
  localparam logic [9:0]  EARLIEST_TICK = 10'd505;
  localparam int          UPDATE_BOUND  = 36;

  // steps from hit A to hit B
  localparam logic [1:0]  STEP_DOWN_2   = 2'd0;
  localparam logic [1:0]  STEP_DOWN_1   = 2'd1;
  localparam logic [1:0]  STEP_UP_1     = 2'd2;
  localparam logic [1:0]  STEP_UP_2     = 2'd3;

  // ==========================================================================
  // Types and helpers
  // ==========================================================================

  typedef enum logic [1:0] {
    FIT_IDLE,
    FIT_SEED,
    FIT_RUN,
    FIT_OUTPUT
  } fit_state_t;

  typedef enum logic [2:0] {
    OUT_READ,
    OUT_WAIT,
    OUT_STAGE,
    OUT_DATA,
    OUT_EOW,
    OUT_END
  } out_state_t;

  // road of one parent on its next layer
  typedef struct packed {
    logic       extra;
    logic       b_valid;
    logic [5:0] b_wire;
    logic       a_valid;
    logic [5:0] a_wire;
  } road_t;

  // Road as held for a later layer. Hit B always lies one or two wires from
  // hit A, so it is kept as a step.
  typedef struct packed {
    logic       extra;
    logic       b_valid;
    logic [1:0] b_step;
    logic       a_valid;
    logic [5:0] a_wire;
  } road_code_t;

  // parent on its way from the buffers to a lane
  typedef struct packed {
    logic [LANE_BITS-1:0] lane;
    logic [2:0]           cand;
    logic [2:0]           layer;
    logic [1:0]           rank;
    road_t                road;
    logic                 a_half;
    logic                 b_half;
    logic [7:0]           b_word;
  } parent_t;

  function automatic logic [9:0] pack_diag(input logic [15:0] value);
    logic [14:0] v;
    int          top;
    v   = value[15] ? 15'h7FFF : value[14:0];
    top = 0;
    for (int i = 0; i < 15; i++) begin
      if (v[i]) top = i;
    end
    if (v < 15'd64) begin
      return {4'd0, v[5:0]};
    end
    return {4'(top - 5), 6'(v >> (top - 6))};
  endfunction

  function automatic logic [9:0] pack_offdiag(input logic signed [16:0] value);
    logic [16:0] magnitude;
    logic [14:0] a;
    int          top;
    magnitude = value[16] ? 17'(-value) : 17'(value);
    a         = (magnitude > 17'd32767) ? 15'h7FFF : magnitude[14:0];
    top       = 0;
    for (int i = 0; i < 15; i++) begin
      if (a[i]) top = i;
    end
    if (a < 15'd32) begin
      return {value[16], 4'd0, a[4:0]};
    end
    return {value[16], 4'(top - 4), 5'(a >> (top - 5))};
  endfunction

  function automatic road_t road_decode(input road_code_t code);
    logic [5:0] step;
    case (code.b_step)
      STEP_DOWN_2: step = 6'h3E;
      STEP_DOWN_1: step = 6'h3F;
      STEP_UP_1:   step = 6'h01;
      default:     step = 6'h02;
    endcase
    return '{extra:   code.extra,
             b_valid: code.b_valid,
             b_wire:  code.b_valid ? (code.a_wire + step) : 6'd0,
             a_valid: code.a_valid,
             a_wire:  code.a_wire};
  endfunction

  function automatic logic [8:0] buffer_address(input logic [2:0] layer, input logic [5:0] local_wire);
    return 9'({layer, 5'd0}) + 9'({layer, 2'd0}) + 9'(local_wire);
  endfunction

  // ==========================================================================
  // Fit state
  // ==========================================================================

  fit_state_t  fit_state;
  out_state_t  out_state;
  logic        fit_pending;
  logic        fit_stop;
  logic [9:0]  fit_cycle;
  logic        deadline;
  logic        fit_start;
  logic        fit_done;
  logic        output_done;
  logic [5:0]  fill_window;
  logic [5:0]  pending_window;
  logic [5:0]  fit_window;
  logic        seeds_left;

  assign fit_start = (fit_state == FIT_IDLE) && fit_pending;
  assign deadline  = fit_stop || (fit_cycle >= DEADLINE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_state   <= FIT_IDLE;
      fit_pending <= 1'b0;
      fit_stop    <= 1'b0;
      fit_cycle   <= '0;
      fill_window <= '0;
    end else begin
      if (swap) begin
        fit_pending <= 1'b1;
        fit_cycle   <= '0;
        fill_window <= fill_window + 6'd1;
        if (fit_state != FIT_IDLE) fit_stop <= 1'b1;
      end else if (fit_cycle != 10'h3FF) begin
        fit_cycle <= fit_cycle + 10'd1;
      end

      case (fit_state)
        FIT_IDLE: begin
          if (fit_pending) begin
            fit_state   <= FIT_SEED;
            fit_pending <= swap;
            fit_stop    <= 1'b0;
          end
        end
        FIT_SEED: begin
          if (!seeds_left) fit_state <= FIT_RUN;
        end
        FIT_RUN: begin
          if (fit_done) fit_state <= FIT_OUTPUT;
        end
        FIT_OUTPUT: begin
          if (output_done) fit_state <= FIT_IDLE;
        end
        default: begin
          fit_state <= FIT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (swap)      pending_window <= fill_window;
    if (fit_start) fit_window     <= pending_window;
  end

  // ==========================================================================
  // Candidate state
  // ==========================================================================

  logic [CANDS-1:0] cand_active;
  logic [CANDS-1:0] cand_busy;
  logic [3:0]       cand_next_layer [CANDS];
  logic [5:0]       cand_group      [CANDS];
  logic [2:0]       cand_count      [CANDS];
  road_code_t       cand_road       [CANDS][4];
  logic [3:0]       cand_total;

  logic [CANDS-1:0] cand_ready;
  logic [CANDS-1:0] cand_unfinished;
  logic [CANDS-1:0] cand_settled;

  always_comb begin
    for (int c = 0; c < CANDS; c++) begin
      cand_ready[c]      = cand_active[c] && !cand_busy[c] && !cand_next_layer[c][3];
      cand_unfinished[c] = cand_active[c] && !cand_next_layer[c][3];
      cand_settled[c]    = cand_active[c] && !cand_busy[c] && (cand_next_layer[c][3] || deadline);
    end
  end

  // ==========================================================================
  // Seeding
  // ==========================================================================

  // Seed order: layer 0 wires ascending, then layer 1 wires whose two layer 0
  // neighbours j and j+1 are empty. Bit i of the mask is buffer address i.
  logic [SEED_BITS-1:0] seed_mask;
  logic [SEED_BITS-1:0] seed_start_mask;
  logic [WIRES-1:0]     layer0;
  logic [WIRES-1:0]     layer1;
  logic [3:0]           cand_limit;
  logic                 seed_turn;
  logic                 seed_pop;
  logic                 seed_drop;
  logic [6:0]           seed_index;
  logic [6:0]           seed_remaining;

  assign seeds_left = (seed_mask != '0);
  assign layer0     = read_map[0 +: WIRES];
  assign layer1     = read_map[WIRES +: WIRES];
  assign cand_limit = (cand_max > 4'd8) ? 4'd8 : cand_max;

  always_comb begin
    seed_start_mask = '0;
    if (!bist_active) begin
      seed_start_mask[0 +: WIRES] = layer0;
      for (int j = 0; j < WIRES; j++) begin
        seed_start_mask[WIRES + j] = layer1[j] && !layer0[j] && !((j < WIRES - 1) && layer0[j + 1]);
      end
    end

    seed_index = '0;
    for (int i = SEED_BITS - 1; i >= 0; i--) begin
      if (seed_mask[i]) seed_index = 7'(i);
    end

    seed_remaining = '0;
    for (int i = 0; i < SEED_BITS; i++) begin
      seed_remaining = seed_remaining + 7'(seed_mask[i]);
    end
  end

  assign seed_drop = (fit_state == FIT_SEED) && (seed_mask != '0) && (cand_total >= cand_limit);
  assign seed_pop  = (fit_state == FIT_SEED) && (seed_mask != '0) && (cand_total < cand_limit)
                     && seed_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_mask  <= '0;
      seed_turn  <= 1'b0;
      cand_total <= '0;
    end else if (clear) begin
      seed_mask  <= '0;
      seed_turn  <= 1'b0;
      cand_total <= '0;
    end else if (fit_start) begin
      seed_mask  <= seed_start_mask;
      seed_turn  <= 1'b1;
      cand_total <= '0;
    end else if (seed_drop) begin
      seed_mask <= '0;
    end else if (fit_state == FIT_SEED) begin
      seed_turn <= ~seed_turn;
      if (seed_pop) begin
        seed_mask[seed_index] <= 1'b0;
        cand_total            <= cand_total + 4'd1;
      end
    end
  end

  // seed pipeline: read, capture, stage, multiply, multiply, write rank 0,
  // write rank 1
  logic [6:1] seed_stage;
  logic [6:0] seed_address [1:6];
  logic [2:0] seed_cand    [1:6];
  logic [15:0] seed_time;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] seed_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  seed_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_stage <= '0;
    end else if (clear) begin
      seed_stage <= '0;
    end else begin
      seed_stage <= {seed_stage[5:1], seed_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (seed_pop) begin
      seed_address[1] <= seed_index;
      seed_cand[1]    <= cand_total[2:0];
    end
    for (int s = 2; s <= 6; s++) begin
      if (seed_stage[s - 1]) begin
        seed_address[s] <= seed_address[s - 1];
        seed_cand[s]    <= seed_cand[s - 1];
      end
    end
  end

  assign seed_time = seed_address[3][0] ? hit_read_data[31:16] : hit_read_data[15:0];

  tf_mul16 #(
    .A_SIGNED (1'b1),
    .B_SIGNED (1'b0)
  ) u_seed_mul (
    .clk            (clk),
    .enable_partial (seed_stage[3]),
    .enable_product (seed_stage[4]),
    .a              (seed_time),
    .b              (vdrift),
    .product        (seed_product)
  );

  // seed records
  logic [9:0]          packed_c00;
  logic [9:0]          packed_c11;
  logic [9:0]          packed_c22;
  logic [9:0]          packed_c02_left;
  logic [9:0]          packed_c02_right;

  always_ff @(posedge clk) begin
    packed_c00       <= pack_diag(p_x);
    packed_c11       <= pack_diag(p_s);
    packed_c22       <= pack_diag(p_t);
    packed_c02_left  <= pack_offdiag(17'(signed'(p_xt)));
    packed_c02_right <= pack_offdiag(-17'(signed'(p_xt)));
  end

  // Rank 0 (sigma0 = -1) is written from stage 5 and rank 1 (sigma0 = +1)
  // from stage 6. Both are built from the product, which holds until the next
  // seed reaches stage 4.
  logic               seed_right;
  logic [6:0]         seed_place;
  logic               seed_layer;
  logic [5:0]         seed_wire;
  logic signed [17:0] seed_xw;
  logic signed [16:0] seed_dm;
  logic signed [17:0] seed_x_wide;
  logic signed [18:0] seed_t_wide;
  logic [15:0]        seed_x_field;
  logic [13:0]        seed_t_field;
  logic [9:0]         seed_c02;
  logic [7:0]         seed_lat;
  logic [127:0]       seed_record;
  logic               seed_write_req;
  logic [7:0]         seed_write_slot;

  assign seed_right  = seed_stage[6];
  assign seed_place  = seed_right ? seed_address[6] : seed_address[5];
  assign seed_layer  = seed_place >= 7'(WIRES);
  assign seed_wire   = seed_layer ? 6'(seed_place - 7'(WIRES)) : seed_place[5:0];
  assign seed_xw     = 18'({seed_wire, 9'd256}) + (seed_layer ? 18'sd256 : 18'sd0);
  assign seed_dm     = seed_product[31:15];
  assign seed_x_wide = seed_right ? (seed_xw + 18'(seed_d)) : (seed_xw - 18'(seed_d));
  assign seed_t_wide = 19'(seed_dm) - 19'(seed_d);
  assign seed_c02    = seed_right ? packed_c02_right : packed_c02_left;
  assign seed_lat    = seed_right ? 8'({seed_layer, ~seed_layer}) : 8'd0;

  always_comb begin
    if (seed_x_wide > 18'sd32767) begin
      seed_x_field = 16'h7FFF;
    end else if (seed_x_wide < -18'sd32768) begin
      seed_x_field = 16'h8000;
    end else begin
      seed_x_field = seed_x_wide[15:0];
    end

    if (seed_t_wide > 19'sd8191) begin
      seed_t_field = 14'h1FFF;
    end else if (seed_t_wide < -19'sd8192) begin
      seed_t_field = 14'h2000;
    end else begin
      seed_t_field = seed_t_wide[13:0];
    end
  end

  assign seed_record = {seed_x_field, 12'd0, seed_t_field,
                        packed_c00, packed_c11, packed_c22,
                        10'd0, seed_c02, 10'd0,
                        12'd0, seed_lat, 4'd1, 2'd0};

  always_ff @(posedge clk) begin
    if (seed_stage[5]) seed_group <= free_group;
  end

  assign seed_write_req  = seed_stage[5] || seed_stage[6];
  assign seed_write_slot = seed_stage[6] ? {seed_group, 2'd1} : {free_group, 2'd0};

  // ==========================================================================
  // Store writes and roads
  // ==========================================================================

  logic [2:0]         write_cand;
  logic [1:0]         write_rank;
  logic               write_last;
  logic signed [15:0] write_x;
  logic signed [11:0] write_s;

  assign store_write_req  = survivor_req || seed_write_req;
  assign store_write_slot = survivor_req ? survivor_slot : seed_write_slot;
  assign store_write_data = survivor_req ? survivor_data : seed_record;

  assign write_cand = survivor_req ? survivor_cand : (seed_stage[6] ? seed_cand[6] : seed_cand[5]);
  assign write_rank = survivor_req ? survivor_rank : {1'b0, seed_stage[6]};
  assign write_last = survivor_req ? survivor_last : seed_stage[6];
  assign write_x    = store_write_data[127:112];
  assign write_s    = store_write_data[111:100];

  // Written records are registered before the prediction, because the
  // survivor record comes through the list select of the prune unit.
  logic               written_stage;
  logic [2:0]         written_cand;
  logic [1:0]         written_rank;
  logic               written_last;
  logic [2:0]         written_layer;
  logic signed [15:0] written_x;
  logic signed [11:0] written_s;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_stage <= 1'b0;
    end else begin
      written_stage <= store_write_req && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (store_write_req) begin
      written_cand  <= write_cand;
      written_rank  <= write_rank;
      written_last  <= write_last;
      written_layer <= cand_next_layer[write_cand][2:0];
      written_x     <= write_x;
      written_s     <= write_s;
    end
  end

  // prediction stage
  logic               road_stage;
  logic [2:0]         road_cand;
  logic [1:0]         road_rank;
  logic               road_last;
  logic [2:0]         road_layer;
  logic signed [17:0] road_xp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      road_stage <= 1'b0;
    end else begin
      road_stage <= written_stage && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (written_stage) begin
      road_cand  <= written_cand;
      road_rank  <= written_rank;
      road_last  <= written_last;
      road_layer <= written_layer;
      road_xp    <= 18'(written_x) + 18'(written_s) * signed'({15'd0, written_layer});
    end
  end

  // candidate wire stage
  logic [WIRES-1:0]   road_row;
  logic signed [18:0] road_q;
  logic signed [9:0]  road_centre;
  logic [8:0]         road_fraction;
  logic signed [9:0]  road_order [3];
  logic [1:0]         road_step  [3];

  // Steps from one road wire to another are known from the order alone, in
  // pairs 0-1, 0-2 and 1-2, so the choice stage needs no subtraction.
  always_comb begin
    road_row      = read_map[WIRES * road_layer +: WIRES];
    road_q        = 19'(road_xp) - (road_layer[0] ? 19'sd256 : 19'sd0);
    road_centre   = road_q[18:9];
    road_fraction = road_q[8:0];

    // nearest first, the lower wire first on a tie
    if (road_fraction == 9'd0) begin
      road_order[0] = road_centre - 10'sd1;
      road_order[1] = road_centre;
      road_order[2] = road_centre + 10'sd1;
      road_step     = '{STEP_UP_1, STEP_UP_2, STEP_UP_1};
    end else if (road_fraction <= 9'd256) begin
      road_order[0] = road_centre;
      road_order[1] = road_centre - 10'sd1;
      road_order[2] = road_centre + 10'sd1;
      road_step     = '{STEP_DOWN_1, STEP_UP_1, STEP_UP_2};
    end else begin
      road_order[0] = road_centre;
      road_order[1] = road_centre + 10'sd1;
      road_order[2] = road_centre - 10'sd1;
      road_step     = '{STEP_UP_1, STEP_DOWN_1, STEP_DOWN_2};
    end
  end

  logic               choice_stage;
  logic [2:0]         choice_cand;
  logic [1:0]         choice_rank;
  logic               choice_last;
  logic [WIRES-1:0]   choice_row;
  logic [63:0]        choice_row_padded;
  logic signed [9:0]  choice_order [3];
  logic [1:0]         choice_step  [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_stage <= 1'b0;
    end else begin
      choice_stage <= road_stage && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (road_stage) begin
      choice_cand  <= road_cand;
      choice_rank  <= road_rank;
      choice_last  <= road_last;
      choice_row   <= road_row;
      choice_order <= road_order;
      choice_step  <= road_step;
    end
  end

  // road choice stage
  logic [2:0] road_present;
  road_t      road_found;
  road_code_t road_kept;

  assign choice_row_padded = 64'(choice_row);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      road_present[k] = (choice_order[k] >= 10'sd0) && (choice_order[k] < 10'(WIRES))
                        && choice_row_padded[choice_order[k][5:0]];
    end

    road_found = '0;
    road_kept  = '0;
    if (road_present[0]) begin
      road_found.a_valid = 1'b1;
      road_found.a_wire  = choice_order[0][5:0];
      if (road_present[1]) begin
        road_found.b_valid = 1'b1;
        road_found.b_wire  = choice_order[1][5:0];
        road_kept.b_step   = choice_step[0];
      end else if (road_present[2]) begin
        road_found.b_valid = 1'b1;
        road_found.b_wire  = choice_order[2][5:0];
        road_kept.b_step   = choice_step[1];
      end
    end else if (road_present[1]) begin
      road_found.a_valid = 1'b1;
      road_found.a_wire  = choice_order[1][5:0];
      if (road_present[2]) begin
        road_found.b_valid = 1'b1;
        road_found.b_wire  = choice_order[2][5:0];
        road_kept.b_step   = choice_step[2];
      end
    end else if (road_present[2]) begin
      road_found.a_valid = 1'b1;
      road_found.a_wire  = choice_order[2][5:0];
    end
    road_found.extra = &road_present;

    road_kept.extra   = road_found.extra;
    road_kept.b_valid = road_found.b_valid;
    road_kept.a_valid = road_found.a_valid;
    road_kept.a_wire  = road_found.a_wire;
  end

  always_ff @(posedge clk) begin
    if (store_write_req) begin
      cand_group[write_cand] <= store_write_slot[7:2];
      if (write_last) cand_count[write_cand] <= 3'(write_rank) + 3'd1;
    end
    if (choice_stage) cand_road[choice_cand][choice_rank] <= road_kept;
  end

  // ==========================================================================
  // Update issue
  // ==========================================================================

  // A job is one candidate layer. Its parents stream at one every two cycles:
  // hit A is read in the first cycle, hit B and the parent record in the
  // second, and the update goes to its lane three cycles later.
  logic                 job_valid;
  logic                 job_phase;
  logic [1:0]           job_parent;
  logic [2:0]           job_cand;
  logic [2:0]           job_layer;
  logic [2:0]           job_count;
  logic [5:0]           job_group;
  road_code_t           job_road [4];

  logic [2:0]           pick_cand;
  logic                 job_ending;
  logic                 job_start;
  logic                 step_a;
  logic                 step_b;

  logic [1:0]           lane_wait [LANES];
  logic [LANES-1:0]     lane_free;
  logic [LANE_BITS-1:0] lane_pick;

  road_t                step_road;
  logic [8:0]           step_a_address;
  logic [8:0]           step_b_address;

  // Candidates take turns, so that all of them reach layer 7 together and
  // the lanes are not left idle behind one late candidate.
  logic [2:0] last_pick;

  always_comb begin
    pick_cand = '0;
    for (int step = CANDS; step >= 1; step--) begin
      if (cand_ready[3'(last_pick + 3'(step))]) pick_cand = last_pick + 3'(step);
    end

    lane_pick = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      lane_free[k] = (lane_wait[k] == 2'd0);
      if (lane_free[k]) lane_pick = LANE_BITS'(k);
    end
  end

  assign job_ending = job_valid && job_phase && (3'(job_parent) + 3'd1 == job_count);
  assign job_start  = (fit_state == FIT_RUN) && !deadline && (|cand_ready) && list_free
                      && (!job_valid || job_ending);
  assign step_a     = job_valid && !job_phase && (|lane_free);
  assign step_b     = job_valid && job_phase;

  assign step_road      = road_decode(job_road[job_parent]);
  assign step_a_address = buffer_address(job_layer, step_road.a_wire);
  assign step_b_address = buffer_address(job_layer, step_road.b_wire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid  <= 1'b0;
      job_phase  <= 1'b0;
      job_parent <= '0;
    end else if (clear) begin
      job_valid  <= 1'b0;
      job_phase  <= 1'b0;
      job_parent <= '0;
    end else if (job_start) begin
      job_valid  <= 1'b1;
      job_phase  <= 1'b0;
      job_parent <= '0;
    end else if (step_b) begin
      job_phase  <= 1'b0;
      job_parent <= job_parent + 2'd1;
      if (job_ending) job_valid <= 1'b0;
    end else if (step_a) begin
      job_phase <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pick <= 3'd7;
    end else if (fit_start) begin
      last_pick <= 3'd7;
    end else if (job_start) begin
      last_pick <= pick_cand;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_cand  <= pick_cand;
      job_layer <= cand_next_layer[pick_cand][2:0];
      job_count <= cand_count[pick_cand];
      job_group <= cand_group[pick_cand];
      for (int r = 0; r < 4; r++) job_road[r] <= cand_road[pick_cand][r];
    end
  end

  assign open_req     = job_start;
  assign open_cand    = pick_cand;
  assign open_updates = cand_count[pick_cand];

  // lane reservations: a lane takes a parent's first step at most every four
  // cycles, so its update starts exactly when the lane is ready again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LANES; k++) lane_wait[k] <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (step_a && (lane_pick == LANE_BITS'(k))) begin
          lane_wait[k] <= 2'd3;
        end else if (lane_wait[k] != 2'd0) begin
          lane_wait[k] <= lane_wait[k] - 2'd1;
        end
      end
    end
  end

  // parent pipeline
  logic [4:1]  parent_stage;
  parent_t     parent [1:4];
  logic [15:0] parent_time_a;
  logic [15:0] parent_time_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parent_stage <= '0;
    end else if (clear) begin
      parent_stage <= '0;
    end else begin
      parent_stage <= {parent_stage[3:1], step_a};
    end
  end

  always_ff @(posedge clk) begin
    if (step_a) begin
      parent[1].lane   <= lane_pick;
      parent[1].cand   <= job_cand;
      parent[1].layer  <= job_layer;
      parent[1].rank   <= job_parent;
      parent[1].road   <= step_road;
      parent[1].a_half <= step_a_address[0];
      parent[1].b_half <= step_b_address[0];
      parent[1].b_word <= step_b_address[8:1];
    end
    if (parent_stage[1]) parent[2] <= parent[1];
    if (parent_stage[2]) parent[3] <= parent[2];
    if (parent_stage[3]) begin
      parent[4] <= parent[3];
      if (parent[3].road.a_valid) begin
        parent_time_a <= parent[3].a_half ? hit_read_data[31:16] : hit_read_data[15:0];
      end
    end
  end

  assign parent_time_b = parent[4].b_half ? hit_read_data[31:16] : hit_read_data[15:0];

  // hit reads: seeds in the seed phase, road hits in the run phase
  always_comb begin
    hit_read_req  = 1'b0;
    hit_read_addr = '0;
    if (seed_pop) begin
      hit_read_req  = 1'b1;
      hit_read_addr = 8'(seed_index[6:1]);
    end else if (step_a && step_road.a_valid) begin
      hit_read_req  = 1'b1;
      hit_read_addr = step_a_address[8:1];
    end else if (step_b && parent[1].road.b_valid) begin
      hit_read_req  = 1'b1;
      hit_read_addr = parent[1].b_word;
    end
  end

  // The reads of a fit are over once no job is streaming and none can start,
  // because every candidate has started its last layer or the deadline has
  // passed. The swap itself clears the flag, because the banks have already
  // changed and fit_pending is set only a cycle later.
  logic reads_left;

  always_comb begin
    case (fit_state)
      FIT_IDLE: reads_left = 1'b0;
      FIT_SEED: reads_left = 1'b1;
      FIT_RUN:  reads_left = job_valid || (seed_stage != '0) || (!deadline && (cand_unfinished != '0));
      default:  reads_left = 1'b0;
    endcase
  end

  assign hit_reads_done = !swap && !fit_pending && !reads_left;

  // lane issue
  logic issue_fire;

  assign issue_fire = parent_stage[4];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      issue_valid[k] = issue_fire && (parent[4].lane == LANE_BITS'(k));
    end
  end

  assign issue_record    = store_read_data;
  assign issue_layer     = parent[4].layer;
  assign issue_rank      = parent[4].rank;
  assign issue_cand      = parent[4].cand;
  assign issue_hit_valid = {parent[4].road.b_valid, parent[4].road.a_valid};
  assign issue_hit_wire  = {parent[4].road.b_wire, parent[4].road.a_wire};
  assign issue_hit_time  = {parent_time_b, parent_time_a};

  // ==========================================================================
  // Candidate bookkeeping
  // ==========================================================================

  logic [2:0] retire_cand;
  logic       retire_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_active <= '0;
      cand_busy   <= '0;
      for (int c = 0; c < CANDS; c++) cand_next_layer[c] <= '0;
    end else if (clear) begin
      cand_active <= '0;
      cand_busy   <= '0;
    end else begin
      if (seed_stage[4]) begin
        cand_active[seed_cand[4]]     <= 1'b1;
        cand_busy[seed_cand[4]]       <= 1'b1;
        cand_next_layer[seed_cand[4]] <= (seed_address[4] >= 7'(WIRES)) ? 4'd2 : 4'd1;
      end
      if (job_start) begin
        cand_busy[pick_cand]       <= 1'b1;
        cand_next_layer[pick_cand] <= cand_next_layer[pick_cand] + 4'd1;
      end
      if (choice_stage && choice_last) begin
        cand_busy[choice_cand] <= 1'b0;
      end
      if (fit_state == FIT_OUTPUT && output_done) begin
        cand_active <= '0;
      end
    end
  end

  // ==========================================================================
  // Fit end
  // ==========================================================================

  logic stream_idle;
  logic all_settled;

  assign stream_idle = !job_valid && (parent_stage == '0) && (seed_stage == '0)
                       && !written_stage && !road_stage && !choice_stage;
  assign all_settled = ((cand_active & cand_busy) == '0)
                       && (deadline || ((cand_unfinished & ~cand_busy) == '0));
  assign fit_done    = (fit_state == FIT_RUN) && stream_idle && prune_idle && !survivor_req
                       && all_settled;

  assign inc_window_late = fit_done && (cand_unfinished != '0);

  // ==========================================================================
  // Retirement and segment beats
  // ==========================================================================

  logic [3:0]  out_cand;
  logic [2:0]  beat_count;
  logic        beat_eow;
  logic [63:0] beat_word;
  logic [3:0]  window_segments;
  logic        beat_room;
  logic        output_active;
  logic        segment_kept;
  logic        segment_hits;
  logic        segment_inside;
  logic [13:0] segment_time;
  logic [63:0] segment_word;

  // Candidates retire in order while the fit goes on, each as soon as its
  // last layer is written, so that the output does not hold up the next
  // window's fit. A read never waits for beat room, because the beats of the
  // segment ahead have ended by the time its record is staged.
  assign output_active = (fit_state == FIT_RUN) || (fit_state == FIT_OUTPUT);
  assign beat_room     = (beat_count <= 3'd1);
  assign retire_read   = output_active && (out_state == OUT_READ) && (out_cand != cand_total)
                         && cand_settled[out_cand[2:0]] && !step_b;
  assign retire_cand   = out_cand[2:0];
  assign segment_word  = {store_read_data[127:112], store_read_data[111:100],
                          store_read_data[99:86], store_read_data[25:14],
                          store_read_data[5:2], fit_window};
  assign output_done   = (out_state == OUT_END) && (beat_count == 3'd0);

  // hit count first, then event time
  assign segment_time   = store_read_data[99:86];
  assign segment_hits   = (store_read_data[5:2] >= min_hits);
  assign segment_inside = ($signed(segment_time) >= $signed(time_low))
                          && ($signed(segment_time) < $signed(time_high));
  assign segment_kept   = segment_hits && segment_inside;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_state       <= OUT_READ;
      out_cand        <= '0;
      beat_count      <= '0;
      beat_eow        <= 1'b0;
      window_segments <= '0;
    end else begin
      if (beat_count != 3'd0) beat_count <= beat_count - 3'd1;

      if (!output_active) begin
        out_state       <= OUT_READ;
        out_cand        <= '0;
        window_segments <= '0;
      end else begin
        case (out_state)
          OUT_READ: begin
            if (retire_read) begin
              out_state <= OUT_WAIT;
            end else if ((fit_state == FIT_OUTPUT) && (out_cand == cand_total)) begin
              out_state <= OUT_EOW;
            end
          end
          OUT_WAIT: begin
            out_state <= OUT_STAGE;
          end
          OUT_STAGE: begin
            out_state <= OUT_DATA;
          end
          OUT_DATA: begin
            if (segment_kept) begin
              beat_count      <= 3'd4;
              beat_eow        <= 1'b0;
              window_segments <= window_segments + 4'd1;
            end
            out_cand  <= out_cand + 4'd1;
            out_state <= OUT_READ;
          end
          OUT_EOW: begin
            if (beat_room) begin
              beat_count <= 3'd1;
              beat_eow   <= 1'b1;
              out_state  <= OUT_END;
            end
          end
          OUT_END: begin
            if (beat_count == 3'd0) out_state <= OUT_READ;
          end
          default: begin
            out_state <= OUT_READ;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_state == OUT_DATA && segment_kept) begin
      beat_word <= segment_word;
    end else if (out_state == OUT_EOW && beat_room) begin
      beat_word <= {12'd0, window_segments, 48'd0};
    end else if (beat_count != 3'd0) begin
      beat_word <= {beat_word[47:0], 16'd0};
    end
  end

  assign seg_valid = (beat_count != 3'd0);
  assign seg_eow   = seg_valid && beat_eow;
  assign seg_last  = (beat_count == 3'd1) && !beat_eow;
  assign seg_data  = beat_word[63:48];

  // ==========================================================================
  // Store port A
  // ==========================================================================

  // The segment read takes the rank-0 survivor and gives back the whole group
  // in the same cycle, since nothing reads it afterwards.
  always_comb begin
    store_read_req      = 1'b0;
    store_read_slot     = {job_group, job_parent};
    store_read_free     = 1'b1;
    store_release_req   = 1'b0;
    store_release_group = cand_group[retire_cand];
    if (step_b) begin
      store_read_req = 1'b1;
    end else if (retire_read) begin
      store_read_req    = 1'b1;
      store_read_slot   = {cand_group[retire_cand], 2'd0};
      store_release_req = 1'b1;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // dropped seeds counted a cycle late, away from the popcount
  logic       drop_pending;
  logic [6:0] drop_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
    end else begin
      drop_pending <= seed_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_drop) drop_count <= seed_remaining;
  end

  logic [1:0] lane_idle_count;
  logic [LANES-1:0] lane_pending;

  always_comb begin
    lane_idle_count = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_pending[k] = 1'b0;
      for (int s = 1; s <= 4; s++) begin
        if (parent_stage[s] && (parent[s].lane == LANE_BITS'(k))) lane_pending[k] = 1'b1;
      end
      if (job_valid && !job_phase && issue_ready[k] && !lane_free[k] && !lane_pending[k]) begin
        lane_idle_count = lane_idle_count + 2'd1;
      end
    end
  end

  assign busy             = (fit_state != FIT_IDLE) || fit_pending || (beat_count != 3'd0);
  assign inc_window       = (fit_state == FIT_OUTPUT) && output_done;
  assign inc_update       = issue_fire;
  assign inc_lane_cycles  = (issue_fire ? 3'd4 : 3'd0) + 3'(lane_idle_count);
  assign inc_candidate    = seed_pop;
  assign inc_cand_dropped = drop_pending ? drop_count : 7'd0;
  assign inc_road_extra   = issue_fire && parent[4].road.extra;
  assign inc_segment      = (out_state == OUT_DATA) && segment_kept;
  assign inc_seg_rejected = (out_state == OUT_DATA) && !segment_hits;
  assign inc_seg_outside  = (out_state == OUT_DATA) && segment_hits && !segment_inside;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // age of each candidate layer from its first parent read
  logic [5:0]       layer_age     [CANDS];
  logic [CANDS-1:0] layer_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      layer_running <= '0;
      for (int c = 0; c < CANDS; c++) layer_age[c] <= '0;
    end else begin
      for (int c = 0; c < CANDS; c++) begin
        if (step_b && (job_parent == 2'd0) && (job_cand == 3'(c))) begin
          layer_running[c] <= 1'b1;
          layer_age[c]     <= 6'd1;
        end else if (survivor_req && survivor_last && (survivor_cand == 3'(c))) begin
          layer_running[c] <= 1'b0;
        end else if (layer_running[c] && (layer_age[c] != 6'h3F)) begin
          layer_age[c] <= layer_age[c] + 6'd1;
        end
      end
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  assert_layer_within_bound: assert property (
    @(posedge clk) disable iff (!rst_n)
      survivor_req && survivor_last |-> layer_age[survivor_cand] <= 6'(UPDATE_BOUND)
  );

  assert_lane_ready_at_issue: assert property (
    @(posedge clk) disable iff (!rst_n)
      issue_fire |-> issue_ready[parent[4].lane]
  );

  assert_one_store_writer: assert property (
    @(posedge clk) disable iff (!rst_n)
      !(survivor_req && seed_write_req)
  );

  assert_beat_room_at_data: assert property (
    @(posedge clk) disable iff (!rst_n)
      (out_state == OUT_DATA) |-> beat_room
  );

  assert_road_code_exact: assert property (
    @(posedge clk) disable iff (!rst_n)
      choice_stage |-> (road_decode(road_kept) == road_found)
  );

  assert_one_hit_reader: assert property (
    @(posedge clk) disable iff (!rst_n)
      !(seed_pop && (step_a || step_b))
  );

  assert_no_read_after_done: assert property (
    @(posedge clk) disable iff (!rst_n)
      hit_reads_done |-> !hit_read_req
  );

  // A tick before the earliest window end cuts the fit short while it may
  // still be reading, so such a swap is not checked.
  assert_reads_done_by_swap: assert property (
    @(posedge clk) disable iff (!rst_n)
      swap && (fit_cycle >= EARLIEST_TICK) |-> $past(hit_reads_done)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
