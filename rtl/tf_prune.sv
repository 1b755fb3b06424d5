// ============================================================================
// tf_prune.sv
// Best-four survivor lists and survivor write-back
// ============================================================================

module tf_prune #(
  parameter int LANES = 2,
  parameter int LISTS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,

  // list open, one per candidate layer
  input  logic                 open_req,
  input  logic [2:0]           open_cand,
  input  logic [2:0]           open_updates,
  output logic                 list_free,

  // children
  input  logic [LANES-1:0]     child_valid,
  input  logic [LANES*128-1:0] child_record,
  input  logic [LANES*16-1:0]  child_key,
  input  logic [LANES*3-1:0]   child_cand,
  input  logic [LANES-1:0]     child_last,

  // survivor writes
  input  logic [5:0]           free_group,
  input  logic                 free_group_valid,
  output logic                 write_req,
  output logic [7:0]           write_slot,
  output logic [127:0]         write_data,
  output logic [2:0]           write_cand,
  output logic [1:0]           write_rank,
  output logic                 write_last,

  output logic                 idle
);

  localparam int LIST_BITS = (LISTS > 1) ? $clog2(LISTS) : 1;
  localparam int BODY_BITS = 114;

  // ==========================================================================
  // List state
  // ==========================================================================

  logic [LISTS-1:0] list_busy;
  logic [2:0]       list_cand     [LISTS];
  logic [2:0]       list_expected [LISTS];
  logic [2:0]       list_received [LISTS];

  // Entries in key order, each naming the record slot that holds it. A slot
  // keeps the record without chi2 and the two zero bits, because chi2 is the
  // top of the entry's key.
  logic [3:0]           entry_valid [LISTS];
  logic [15:0]          entry_key   [LISTS][4];
  logic [1:0]           entry_slot  [LISTS][4];
  logic [BODY_BITS-1:0] record      [LISTS][4];

  // ==========================================================================
  // List open
  // ==========================================================================

  logic [LIST_BITS-1:0] open_list;

  always_comb begin
    open_list = '0;
    for (int i = LISTS - 1; i >= 0; i--) begin
      if (!list_busy[i]) open_list = LIST_BITS'(i);
    end
  end

  assign list_free = ~&list_busy;

  // ==========================================================================
  // Children of this cycle
  // ==========================================================================

  logic [15:0]          key  [LANES];
  logic [2:0]           cand [LANES];
  logic [BODY_BITS-1:0] body [LANES];

  // child j ahead of child k; lane order breaks a tie
  logic        child_ahead [LANES][LANES];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      key[j]  = child_key[16*j +: 16];
      cand[j] = child_cand[3*j +: 3];
      body[j] = {child_record[128*j + 26 +: 102], child_record[128*j + 2 +: 12]};
    end
    for (int j = 0; j < LANES; j++) begin
      for (int k = 0; k < LANES; k++) begin
        child_ahead[j][k] = (key[j] < key[k]) || ((key[j] == key[k]) && (j < k));
      end
    end
  end

  // ==========================================================================
  // Compare and insert
  // ==========================================================================

  // Every child of a cycle is ranked against the list and against the other
  // children of its list at once, and the result is what the next cycle
  // compares with.
  logic [LANES-1:0] member        [LISTS];
  logic [2:0]       entry_pos     [LISTS][4];
  logic [2:0]       child_pos     [LISTS][LANES];
  logic [3:0]       valid_next    [LISTS];
  logic [15:0]      key_next      [LISTS][4];
  logic [1:0]       slot_next     [LISTS][4];
  logic [1:0]       child_slot    [LISTS][LANES];
  logic [LANES-1:0] child_kept    [LISTS];
  logic [2:0]       last_count    [LISTS];
  logic [2:0]       received_next [LISTS];

  always_comb begin
    for (int i = 0; i < LISTS; i++) begin
      logic [3:0] slot_used;
      logic [1:0] kept_before;
      logic [1:0] free_slot [4];
      logic [2:0] free_count;

      // membership
      last_count[i] = '0;
      for (int j = 0; j < LANES; j++) begin
        member[i][j]  = child_valid[j] && list_busy[i] && (cand[j] == list_cand[i]);
        last_count[i] = last_count[i] + 3'(member[i][j] & child_last[j]);
      end
      received_next[i] = list_received[i] + last_count[i];

      // positions
      for (int e = 0; e < 4; e++) begin
        entry_pos[i][e] = 3'(e);
        for (int j = 0; j < LANES; j++) begin
          if (member[i][j] && (key[j] < entry_key[i][e])) entry_pos[i][e] = entry_pos[i][e] + 3'd1;
        end
      end
      for (int j = 0; j < LANES; j++) begin
        child_pos[i][j] = '0;
        for (int e = 0; e < 4; e++) begin
          if (entry_valid[i][e] && !(key[j] < entry_key[i][e])) child_pos[i][j] = child_pos[i][j] + 3'd1;
        end
        for (int k = 0; k < LANES; k++) begin
          if (k != j && member[i][k] && child_ahead[k][j]) child_pos[i][j] = child_pos[i][j] + 3'd1;
        end
        child_kept[i][j] = member[i][j] && (child_pos[i][j] < 3'd4);
      end

      // record slots left free by the entries that stay
      slot_used = '0;
      for (int e = 0; e < 4; e++) begin
        if (entry_valid[i][e] && (entry_pos[i][e] < 3'd4)) slot_used[entry_slot[i][e]] = 1'b1;
      end
      free_count = '0;
      for (int s = 0; s < 4; s++) free_slot[s] = '0;
      for (int s = 0; s < 4; s++) begin
        if (!slot_used[s]) begin
          free_slot[free_count[1:0]] = 2'(s);
          free_count = free_count + 3'd1;
        end
      end
      kept_before = '0;
      for (int j = 0; j < LANES; j++) begin
        child_slot[i][j] = free_slot[kept_before];
        if (child_kept[i][j]) kept_before = kept_before + 2'd1;
      end

      // new order
      for (int p = 0; p < 4; p++) begin
        valid_next[i][p] = 1'b0;
        key_next[i][p]   = entry_key[i][p];
        slot_next[i][p]  = entry_slot[i][p];
        for (int e = 0; e < 4; e++) begin
          if (entry_valid[i][e] && (entry_pos[i][e] == 3'(p))) begin
            valid_next[i][p] = 1'b1;
            key_next[i][p]   = entry_key[i][e];
            slot_next[i][p]  = entry_slot[i][e];
          end
        end
        for (int j = 0; j < LANES; j++) begin
          if (member[i][j] && (child_pos[i][j] == 3'(p))) begin
            valid_next[i][p] = 1'b1;
            key_next[i][p]   = key[j];
            slot_next[i][p]  = child_slot[i][j];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Survivor writer
  // ==========================================================================

  logic                 writer_busy;
  logic [LIST_BITS-1:0] writer_list;
  logic [1:0]           writer_rank;
  logic [5:0]           writer_group;

  logic [LISTS-1:0]     list_complete;
  logic [LIST_BITS-1:0] complete_list;
  logic                 writer_start;
  logic                 writer_last;

  // A list counts as complete in the cycle of its last child, which enters
  // the list at the same edge as the writer starts. This wins back the cycle
  // that the staged SRAM reads add to a candidate layer.
  always_comb begin
    for (int i = 0; i < LISTS; i++) begin
      list_complete[i] = list_busy[i] && (received_next[i] == list_expected[i])
                         && !(writer_busy && (writer_list == LIST_BITS'(i)));
    end
    complete_list = '0;
    for (int i = LISTS - 1; i >= 0; i--) begin
      if (list_complete[i]) complete_list = LIST_BITS'(i);
    end
  end

  // The next list starts in the cycle of the last write, so that survivor
  // writes run back to back.
  assign writer_start = (!writer_busy || writer_last) && (|list_complete) && free_group_valid;

  // list select by comparison, since the list number has spare codes
  logic [3:0]           writer_valid;
  logic [1:0]           writer_slot;
  logic [11:0]          writer_chi2;
  logic [BODY_BITS-1:0] writer_body;
  logic [2:0]           writer_cand;

  always_comb begin
    writer_valid = '0;
    writer_slot  = '0;
    writer_chi2  = '0;
    writer_body  = '0;
    writer_cand  = '0;
    for (int i = 0; i < LISTS; i++) begin
      if (writer_list == LIST_BITS'(i)) begin
        writer_valid = entry_valid[i];
        writer_slot  = entry_slot[i][writer_rank];
        writer_chi2  = entry_key[i][writer_rank][15:4];
        writer_cand  = list_cand[i];
        for (int s = 0; s < 4; s++) begin
          if (writer_slot == 2'(s)) writer_body = record[i][s];
        end
      end
    end
  end

  assign writer_last = (writer_rank == 2'd3) || !writer_valid[writer_rank + 2'd1];

  assign write_req  = writer_busy;
  assign write_slot = {(writer_rank == 2'd0) ? free_group : writer_group, writer_rank};
  assign write_data = {writer_body[BODY_BITS-1:12], writer_chi2, writer_body[11:0], 2'd0};
  assign write_cand = writer_cand;
  assign write_rank = writer_rank;
  assign write_last = writer_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_busy <= 1'b0;
      writer_rank <= '0;
    end else if (clear) begin
      writer_busy <= 1'b0;
      writer_rank <= '0;
    end else if (writer_busy && !writer_last) begin
      writer_rank <= writer_rank + 2'd1;
    end else begin
      writer_busy <= writer_start;
      writer_rank <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (writer_start) writer_list <= complete_list;
    if (writer_busy && writer_rank == 2'd0) writer_group <= free_group;
  end

  // ==========================================================================
  // List registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_busy <= '0;
      for (int i = 0; i < LISTS; i++) begin
        list_cand[i]     <= '0;
        list_expected[i] <= '0;
        list_received[i] <= '0;
        entry_valid[i]   <= '0;
      end
    end else if (clear) begin
      list_busy <= '0;
      for (int i = 0; i < LISTS; i++) begin
        entry_valid[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LISTS; i++) begin
        if (open_req && (open_list == LIST_BITS'(i))) begin
          list_busy[i]     <= 1'b1;
          list_cand[i]     <= open_cand;
          list_expected[i] <= open_updates;
          list_received[i] <= '0;
          entry_valid[i]   <= '0;
        end else if (writer_busy && writer_last && (writer_list == LIST_BITS'(i))) begin
          list_busy[i]   <= 1'b0;
          entry_valid[i] <= '0;
        end else if (|member[i]) begin
          list_received[i] <= received_next[i];
          entry_valid[i]   <= valid_next[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LISTS; i++) begin
      if (|member[i]) begin
        for (int p = 0; p < 4; p++) begin
          entry_key[i][p]  <= key_next[i][p];
          entry_slot[i][p] <= slot_next[i][p];
        end
      end
      for (int j = 0; j < LANES; j++) begin
        for (int s = 0; s < 4; s++) begin
          if (child_kept[i][j] && (child_slot[i][j] == 2'(s))) begin
            record[i][s] <= body[j];
          end
        end
      end
    end
  end

  assign idle = ~|list_busy;

  logic [LANES-1:0] child_listed;

  always_comb begin
    child_listed = '0;
    for (int i = 0; i < LISTS; i++) child_listed = child_listed | member[i];
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  /* verilator lint_off SYNCASYNCNET */
  assert_open_has_list: assert property (
    @(posedge clk) disable iff (!rst_n)
      open_req |-> list_free && (open_updates != 3'd0)
  );

  // chi2 of a record is dropped on the way in and taken back from the key
  for (genvar j = 0; j < LANES; j++) begin : g_child_check
    assert_key_holds_chi2: assert property (
      @(posedge clk) disable iff (!rst_n)
        child_valid[j] |-> (child_record[128*j + 14 +: 12] == child_key[16*j + 4 +: 12])
                           && (child_record[128*j +: 2] == 2'd0)
    );
  end

  assert_child_has_list: assert property (
    @(posedge clk) disable iff (!rst_n)
      (child_valid & ~child_listed) == '0
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
