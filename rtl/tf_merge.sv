// ============================================================================
// tf_merge.sv
// Segment merge, duplicate removal and link
// ============================================================================

module tf_merge (
  input  logic             clk,
  // The checks read the reset as a plain enable.
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [3:0]       eng_seg_valid,
  input  logic [3:0]       eng_seg_last,
  input  logic [3:0]       eng_seg_eow,
  input  logic [3:0][15:0] eng_seg_data,

  input  logic             par_we,
  input  logic [3:0]       par_addr,
  input  logic [15:0]      par_data,

  output logic             seg_valid,
  output logic [63:0]      seg_data,
  input  logic             seg_ready,

  output logic             event_out,
  output logic             event_duplicate,
  output logic [2:0]       event_dropped
);

  // stored entry: {x (16), s (12), t (14), chi2 (12), hits (4)}
  localparam int ENTRY_WIDTH = 58;
  localparam int KEY_WIDTH   = 42;

  localparam logic [3:0] PARAM_DUP_DX = 4'd10;
  localparam logic [3:0] PARAM_DUP_DS = 4'd11;

  localparam logic [2:0] STATE_IDLE         = 3'd0;
  localparam logic [2:0] STATE_DEDUP        = 3'd1;
  localparam logic [2:0] STATE_DEDUP_DRAIN  = 3'd2;
  localparam logic [2:0] STATE_SELECT       = 3'd3;
  localparam logic [2:0] STATE_SELECT_DRAIN = 3'd4;
  localparam logic [2:0] STATE_STORE        = 3'd5;

  // ==========================================================================
  // Parameters
  // ==========================================================================

  logic [15:0] dup_dx;
  logic [15:0] dup_ds;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dup_dx <= 16'd256;
      dup_ds <= 16'd32;
    end else if (par_we) begin
      if (par_addr == PARAM_DUP_DX) dup_dx <= par_data;
      if (par_addr == PARAM_DUP_DS) dup_ds <= par_data;
    end
  end

  // ==========================================================================
  // Engine beats
  // ==========================================================================

  logic [3:0]       beat_valid;
  logic [3:0]       beat_last;
  logic [3:0]       beat_eow;
  logic [3:0][15:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= '0;
      beat_last  <= '0;
      beat_eow   <= '0;
    end else begin
      beat_valid <= eng_seg_valid;
      beat_last  <= eng_seg_valid & eng_seg_last;
      beat_eow   <= eng_seg_valid & eng_seg_eow;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_beat
    always_ff @(posedge clk) begin
      if (eng_seg_valid[k]) beat_data[k] <= eng_seg_data[k];
    end
  end

  // ==========================================================================
  // Segment assembly
  // ==========================================================================

  logic [3:0][47:0]            assemble;
  logic [3:0]                  segment_done;
  logic [3:0]                  window_done;
  logic [3:0][ENTRY_WIDTH-1:0] segment_entry;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      segment_done[k] = beat_valid[k] && beat_last[k] && !beat_eow[k];
      window_done[k]  = beat_valid[k] && beat_eow[k];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_assemble

    // x arrives signed in the engine's frame, whose wire 0 is global
    // wire 32k-2.
    localparam logic signed [17:0] X_OFFSET = 18'(512 * (32 * k - 2));

    logic signed [17:0] x_global;

    assign x_global = $signed({{2{assemble[k][47]}}, assemble[k][47:32]}) + X_OFFSET;

    always_ff @(posedge clk) begin
      if (beat_valid[k] && !beat_eow[k]) assemble[k] <= {assemble[k][31:0], beat_data[k]};
    end

    always_comb begin
      if (x_global < 0) begin
        segment_entry[k][57:42] = 16'd0;
      end else if (x_global > 18'sd65535) begin
        segment_entry[k][57:42] = 16'hffff;
      end else begin
        segment_entry[k][57:42] = x_global[15:0];
      end
      segment_entry[k][41:0] = {assemble[k][31:0], beat_data[k][15:6]};
    end

  end

  // ==========================================================================
  // Window banks
  // ==========================================================================

  // Each engine fills the two banks alternately, one window each, so the
  // next window can arrive while the previous one is processed.
  logic [ENTRY_WIDTH-1:0] store [2][4][8];
  logic [3:0]             write_bank;
  logic [1:0][3:0][3:0]   bank_count;
  logic [1:0][3:0]        bank_done;
  logic                   process_bank;
  logic                   release_bank;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (segment_done[k] && !bank_count[write_bank[k]][k][3]) begin
        store[write_bank[k]][k][bank_count[write_bank[k]][k][2:0]] <= segment_entry[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= '0;
      bank_count <= '0;
      bank_done  <= '0;
    end else begin
      if (release_bank) begin
        bank_count[process_bank] <= '0;
        bank_done[process_bank]  <= '0;
      end
      for (int k = 0; k < 4; k++) begin
        if (segment_done[k] && !bank_count[write_bank[k]][k][3]) begin
          bank_count[write_bank[k]][k] <= bank_count[write_bank[k]][k] + 4'd1;
        end
        if (window_done[k]) begin
          bank_done[write_bank[k]][k] <= 1'b1;
          write_bank[k]               <= !write_bank[k];
        end
      end
    end
  end

  // ==========================================================================
  // Processing sequence
  // ==========================================================================

  logic [2:0]      state;
  logic [3:0][3:0] count;
  logic [5:0]      merge_window;

  assign count = bank_count[process_bank];

  logic [1:0] pair_engine;
  logic [2:0] pair_a;
  logic [2:0] pair_b;
  logic       pair_live;
  logic       pair_last_a;
  logic       pair_last_b;
  logic       pair_issue;

  assign pair_live   = count[pair_engine] != 4'd0 && count[pair_engine + 2'd1] != 4'd0;
  assign pair_last_a = {1'b0, pair_a} + 4'd1 == count[pair_engine];
  assign pair_last_b = {1'b0, pair_b} + 4'd1 == count[pair_engine + 2'd1];
  assign pair_issue  = state == STATE_DEDUP && pair_live;

  logic [1:0] select_engine;
  logic [2:0] select_slot;
  logic       select_live;
  logic       select_last;
  logic       select_issue;
  logic [3:0] select_count;

  logic [3:0][7:0] removed;

  assign select_count = count[select_engine];
  assign select_live  = select_count != 4'd0;
  assign select_last  = !select_live || {1'b0, select_slot} + 4'd1 == select_count;
  assign select_issue = state == STATE_SELECT && select_live && !removed[select_engine][select_slot];

  logic dedup_busy;
  logic select_busy;

  logic [3:0]                  best_valid;
  logic [3:0][ENTRY_WIDTH-1:0] best_entry;
  logic [2:0]                  best_count;

  logic [1:0]                  slot_valid;
  logic                        write_slot;

  assign best_count   = 3'(best_valid[0]) + 3'(best_valid[1]) + 3'(best_valid[2]) + 3'(best_valid[3]);
  assign release_bank = state == STATE_STORE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      process_bank  <= 1'b0;
      merge_window  <= '0;
      pair_engine   <= '0;
      pair_a        <= '0;
      pair_b        <= '0;
      select_engine <= '0;
      select_slot   <= '0;
      event_dropped <= '0;
    end else begin
      event_dropped <= '0;
      case (state)

        STATE_IDLE: begin
          if (&bank_done[process_bank]) state <= STATE_DEDUP;
        end

        STATE_DEDUP: begin
          if (!pair_live || (pair_last_a && pair_last_b)) begin
            pair_a <= '0;
            pair_b <= '0;
            if (pair_engine == 2'd2) begin
              pair_engine <= '0;
              state       <= STATE_DEDUP_DRAIN;
            end else begin
              pair_engine <= pair_engine + 2'd1;
            end
          end else if (pair_last_b) begin
            pair_b <= '0;
            pair_a <= pair_a + 3'd1;
          end else begin
            pair_b <= pair_b + 3'd1;
          end
        end

        STATE_DEDUP_DRAIN: begin
          if (!dedup_busy) state <= STATE_SELECT;
        end

        STATE_SELECT: begin
          if (select_last) begin
            select_slot <= '0;
            if (select_engine == 2'd3) begin
              select_engine <= '0;
              state         <= STATE_SELECT_DRAIN;
            end else begin
              select_engine <= select_engine + 2'd1;
            end
          end else begin
            select_slot <= select_slot + 3'd1;
          end
        end

        STATE_SELECT_DRAIN: begin
          if (!select_busy) state <= STATE_STORE;
        end

        STATE_STORE: begin
          if (best_count != 3'd0 && slot_valid[write_slot]) event_dropped <= best_count;
          merge_window <= merge_window + 6'd1;
          process_bank <= !process_bank;
          state        <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end

      endcase
    end
  end

  // ==========================================================================
  // Duplicate search
  // ==========================================================================

  // Pairs are judged on the segments as sent. A removed segment still
  // removes its other duplicates, so the result is independent of order.
  logic                   pair_valid;
  logic [1:0]             pair_engine_q;
  logic [2:0]             pair_a_q;
  logic [2:0]             pair_b_q;
  logic [15:0]            x_a;
  logic [15:0]            x_b;
  logic signed [11:0]     s_a;
  logic signed [11:0]     s_b;
  logic [11:0]            chi2_a;
  logic [11:0]            chi2_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pair_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_issue) begin
      pair_engine_q <= pair_engine;
      pair_a_q      <= pair_a;
      pair_b_q      <= pair_b;
      x_a           <= store[process_bank][pair_engine][pair_a][57:42];
      x_b           <= store[process_bank][pair_engine + 2'd1][pair_b][57:42];
      s_a           <= store[process_bank][pair_engine][pair_a][41:30];
      s_b           <= store[process_bank][pair_engine + 2'd1][pair_b][41:30];
      chi2_a        <= store[process_bank][pair_engine][pair_a][15:4];
      chi2_b        <= store[process_bank][pair_engine + 2'd1][pair_b][15:4];
    end
  end

  logic [15:0]        x_distance;
  logic [12:0]        s_distance;
  logic signed [12:0] s_difference;
  logic               duplicate;
  logic               remove_a;

  assign x_distance   = x_a >= x_b ? x_a - x_b : x_b - x_a;
  assign s_difference = 13'(s_a) - 13'(s_b);
  assign s_distance   = s_difference < 0 ? 13'(-s_difference) : 13'(s_difference);
  assign duplicate    = x_distance <= dup_dx && {3'd0, s_distance} <= dup_ds;
  assign remove_a     = chi2_a > chi2_b;

  logic       verdict_valid;
  logic       verdict_remove_a;
  logic [1:0] verdict_engine;
  logic [2:0] verdict_a;
  logic [2:0] verdict_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= pair_valid && duplicate;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid && duplicate) begin
      verdict_remove_a <= remove_a;
      verdict_engine   <= pair_engine_q;
      verdict_a        <= pair_a_q;
      verdict_b        <= pair_b_q;
    end
  end

  logic [1:0] loser_engine;
  logic [2:0] loser_slot;

  assign loser_engine = verdict_remove_a ? verdict_engine : verdict_engine + 2'd1;
  assign loser_slot   = verdict_remove_a ? verdict_a : verdict_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      removed         <= '0;
      event_duplicate <= 1'b0;
    end else begin
      event_duplicate <= verdict_valid && !removed[loser_engine][loser_slot];
      if (release_bank) begin
        removed <= '0;
      end else if (verdict_valid) begin
        removed[loser_engine][loser_slot] <= 1'b1;
      end
    end
  end

  assign dedup_busy = pair_valid || verdict_valid;

  // ==========================================================================
  // Best four
  // ==========================================================================

  // sort key: {chi2, x, engine, s with its sign bit inverted}
  function automatic logic [KEY_WIDTH-1:0] sort_key(
    input logic [11:0] chi2,
    input logic [15:0] x,
    input logic [1:0]  engine,
    input logic [11:0] s
  );
    return {chi2, x, engine, !s[11], s[10:0]};
  endfunction

  logic                   candidate_valid;
  logic [ENTRY_WIDTH-1:0] candidate_entry;
  logic [1:0]             candidate_engine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= select_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (select_issue) begin
      candidate_entry  <= store[process_bank][select_engine][select_slot];
      candidate_engine <= select_engine;
    end
  end

  assign select_busy = candidate_valid;

  logic [3:0][1:0] best_engine;
  logic [3:0]      precedes;
  logic [3:0]      take_candidate;
  logic [3:0]      take_previous;

  // The list stays sorted, so the positions that the candidate precedes
  // form one run at the tail.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      precedes[i] = !best_valid[i]
                 || sort_key(candidate_entry[15:4], candidate_entry[57:42], candidate_engine, candidate_entry[41:30])
            < sort_key(best_entry[i][15:4], best_entry[i][57:42], best_engine[i], best_entry[i][41:30]);
    end
    take_candidate[0] = precedes[0];
    take_previous[0]  = 1'b0;
    for (int i = 1; i < 4; i++) begin
      take_candidate[i] = precedes[i] && !precedes[i - 1];
      take_previous[i]  = precedes[i] && precedes[i - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= '0;
    end else if (release_bank) begin
      best_valid <= '0;
    end else if (candidate_valid) begin
      best_valid <= take_candidate | {best_valid[2:0] & take_previous[3:1], 1'b0} | best_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      if (take_candidate[0]) begin
        best_entry[0]  <= candidate_entry;
        best_engine[0] <= candidate_engine;
      end
      for (int i = 1; i < 4; i++) begin
        if (take_candidate[i]) begin
          best_entry[i]  <= candidate_entry;
          best_engine[i] <= candidate_engine;
        end else if (take_previous[i]) begin
          best_entry[i]  <= best_entry[i - 1];
          best_engine[i] <= best_engine[i - 1];
        end
      end
    end
  end

  // ==========================================================================
  // Link buffer
  // ==========================================================================

  logic [63:0] slot_data [2][4];
  logic [1:0]  slot_drained;
  logic [2:0]  slot_count [2];
  logic        slot_store;

  assign slot_store = release_bank && best_count != 3'd0 && !slot_valid[write_slot];

  always_ff @(posedge clk) begin
    if (slot_store) begin
      for (int i = 0; i < 4; i++) begin
        slot_data[write_slot][i] <= {best_entry[i], merge_window};
      end
      slot_count[write_slot] <= best_count;
    end
  end

  // ==========================================================================
  // Link stage
  // ==========================================================================

  logic        advance;
  logic        read_slot;
  logic [1:0]  read_index;
  logic        can_load;
  logic        load_last;
  logic        port_ready;

  logic        link_valid;
  logic [63:0] link_data;
  logic        link_last;
  logic        link_slot;

  logic        shown_valid;
  logic        shown_last;
  logic        shown_slot;
  logic        ready_seen;
  logic        transfer;

  assign advance   = port_ready || !link_valid;
  assign can_load  = slot_valid[read_slot] && !slot_drained[read_slot];
  assign load_last = {1'b0, read_index} + 3'd1 == slot_count[read_slot];
  assign transfer  = shown_valid && ready_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid   <= 1'b0;
      read_slot    <= 1'b0;
      read_index   <= '0;
      write_slot   <= 1'b0;
      slot_valid   <= '0;
      slot_drained <= '0;
    end else begin
      if (advance) begin
        link_valid <= can_load;
        if (can_load) begin
          if (load_last) begin
            slot_drained[read_slot] <= 1'b1;
            read_slot               <= !read_slot;
            read_index              <= '0;
          end else begin
            read_index <= read_index + 2'd1;
          end
        end
      end

      if (transfer && shown_last) begin
        slot_valid[shown_slot]   <= 1'b0;
        slot_drained[shown_slot] <= 1'b0;
      end

      if (slot_store) begin
        slot_valid[write_slot] <= 1'b1;
        write_slot             <= !write_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && can_load) begin
      link_data <= slot_data[read_slot][read_index];
      link_last <= load_last;
      link_slot <= read_slot;
    end
  end

  // ==========================================================================
  // Port stage
  // ==========================================================================

  // The output and hold registers sit at the pins, and only they see
  // seg_ready. It drives their load enables directly, because with a
  // registered ready the valid/ready rule would repeat or lose a word.
  logic        hold_valid;
  logic [63:0] hold_data;
  logic        hold_last;
  logic        hold_slot;
  logic        out_last;
  logic        out_slot;
  logic        accept;
  logic        take;

  assign port_ready = !hold_valid;
  assign accept     = link_valid && port_ready;
  assign take       = seg_ready || !seg_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid   <= 1'b0;
      hold_valid  <= 1'b0;
      shown_valid <= 1'b0;
      ready_seen  <= 1'b0;
      event_out   <= 1'b0;
    end else begin
      shown_valid <= seg_valid;
      ready_seen  <= seg_ready;
      event_out   <= transfer;

      if (take) begin
        seg_valid  <= hold_valid || accept;
        hold_valid <= 1'b0;
      end else if (accept) begin
        hold_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      hold_data <= link_data;
      hold_last <= link_last;
      hold_slot <= link_slot;
    end
    if (take && (hold_valid || accept)) begin
      seg_data <= hold_valid ? hold_data : link_data;
      out_last <= hold_valid ? hold_last : link_last;
      out_slot <= hold_valid ? hold_slot : link_slot;
    end
    if (seg_valid) begin
      shown_last <= out_last;
      shown_slot <= out_slot;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 4; k++) begin
        if (segment_done[k]) begin
          assert (!bank_count[write_bank[k]][k][3])
            else $error("engine %0d sent more than eight segments in one window", k);
          assert (!bank_done[write_bank[k]][k])
            else $error("engine %0d ran two windows ahead of the merge", k);
        end
      end
    end
  end

endmodule
