// ============================================================================
// tf_hyp_store.sv
// Hypothesis record store with slot bookkeeping
// ============================================================================

module tf_hyp_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  // port A: parent and segment reads
  input  logic         read_req,
  input  logic [7:0]   read_slot,
  input  logic         read_free,
  output logic [127:0] read_data,

  // port B: seed and survivor writes
  input  logic         write_req,
  input  logic [7:0]   write_slot,
  input  logic [127:0] write_data,

  // group release
  input  logic         release_req,
  input  logic [5:0]   release_group,

  // slot bookkeeping
  output logic [5:0]   free_group,
  output logic         free_group_valid,
  output logic [8:0]   slots_free,

  // memory BIST
  input  logic         bist_en,
  input  logic         bist_req,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_port_b,
  output logic [127:0] bist_rdata
);

  localparam int SLOTS  = 256;
  localparam int GROUPS = SLOTS / 4;

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [127:0] capture_data;

  for (genvar b = 0; b < 4; b++) begin : g_sram
    tf_sram_tp u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .rd_req      (read_req),
      .rd_addr     (read_slot),
      .rdata       (capture_data[32*b +: 32]),
      .wr_req      (write_req),
      .wr_addr     (write_slot),
      .wr_data     (write_data[32*b +: 32]),
      .wr_mask     (32'hFFFF_FFFF),
      .bist_en     (bist_en),
      .bist_req    (bist_req),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_port_b (bist_port_b)
    );
  end

  assign bist_rdata = capture_data;

  // ==========================================================================
  // Read stage
  // ==========================================================================

  // The stage is the only functional load of the capture flops, so that they
  // can sit at the macro pins. It loads in the cycle after the capture.
  logic read_pending;
  logic read_arrived;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_arrived <= 1'b0;
    end else begin
      read_pending <= read_req;
      read_arrived <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_arrived) read_data <= capture_data;
  end

  // ==========================================================================
  // Slot valid bits
  // ==========================================================================

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_set;
  logic [SLOTS-1:0] slot_clear;
  logic [SLOTS-1:0] slot_valid_next;

  always_comb begin
    slot_set   = '0;
    slot_clear = '0;
    if (write_req) slot_set[write_slot] = 1'b1;
    if (read_req && read_free) slot_clear[read_slot] = 1'b1;
    // A shift rather than an indexed part-select: the part-select came out of
    // a Yosys read as a negative-base select that Verilator takes as group 0.
    if (release_req) slot_clear = slot_clear | (SLOTS'(4'hF) << {release_group, 2'd0});
  end

  assign slot_valid_next = clear ? '0 : ((slot_valid & ~slot_clear) | slot_set);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  // ==========================================================================
  // Free group
  // ==========================================================================

  // The search runs on the registered valid bits and leaves out the group
  // taken in this cycle, so that it is never offered in the next. A group is
  // taken only by a rank-0 write to the offered group, which spares the
  // search a compare with the write address. A slot freed in this cycle is
  // offered a cycle late.
  logic [GROUPS-1:0] group_free;
  logic [5:0]        first_free;
  logic              group_taken;

  assign group_taken = write_req && (write_slot[1:0] == 2'd0);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] = ~|slot_valid[4*g +: 4] && !(group_taken && (free_group == 6'(g))) && !clear;
    end
    first_free = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_free[g]) first_free = 6'(g);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_group_valid <= 1'b0;
    end else begin
      free_group_valid <= |group_free;
    end
  end

  always_ff @(posedge clk) begin
    free_group <= first_free;
  end

  // ==========================================================================
  // Free slot count
  // ==========================================================================

  logic       slot_taken;
  logic       read_returned;
  logic [3:0] group_returned;
  logic [2:0] slots_returned;

  always_comb begin
    slot_taken    = write_req && !slot_valid[write_slot];
    read_returned = read_req && read_free && slot_valid[read_slot]
                    && !(write_req && (write_slot == read_slot))
                    && !(release_req && (read_slot[7:2] == release_group));
    for (int g = 0; g < 4; g++) begin
      group_returned[g] = release_req && slot_valid[{release_group, 2'(g)}]
                          && !(write_req && (write_slot == {release_group, 2'(g)}));
    end
    slots_returned = 3'(read_returned) + 3'(group_returned[0]) + 3'(group_returned[1])
                   + 3'(group_returned[2]) + 3'(group_returned[3]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_free <= 9'(SLOTS);
    end else if (clear) begin
      slots_free <= 9'(SLOTS);
    end else if (slot_taken || (slots_returned != 3'd0)) begin
      slots_free <= slots_free + 9'(slots_returned) - 9'(slot_taken);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  /* verilator lint_off SYNCASYNCNET */
  assert_free_count_matches: assert property (
    @(posedge clk) disable iff (!rst_n)
      32'(slots_free) == 32'(SLOTS) - $countones(slot_valid)
  );

  assert_group_taken_as_offered: assert property (
    @(posedge clk) disable iff (!rst_n)
      group_taken |-> (write_slot[7:2] == free_group) && free_group_valid
  );

  assert_write_to_free_slot: assert property (
    @(posedge clk) disable iff (!rst_n)
      write_req |-> !slot_valid[write_slot]
  );

  assert_read_of_valid_slot: assert property (
    @(posedge clk) disable iff (!rst_n)
      read_req |-> slot_valid[read_slot]
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
