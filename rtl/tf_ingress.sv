// ============================================================================
// tf_ingress.sv
// Hit intake, occupancy maps and bank swap
// ============================================================================

module tf_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  // fit of the previous window
  input  logic         fit_reads_done,

  // hit stream
  input  logic         hit_valid,
  input  logic         hit_tick,
  input  logic [2:0]   hit_layer,
  input  logic [5:0]   hit_wire,
  input  logic [15:0]  hit_time,

  // filling bank write
  output logic         write_req,
  output logic [7:0]   write_addr,
  output logic [31:0]  write_data,
  output logic [31:0]  write_mask,

  // copy into the other bank, at the same address and mask
  output logic         copy_req,
  output logic [31:0]  copy_data,

  // banks
  output logic         fill_bank,
  output logic         swap,
  output logic [287:0] read_map,
  output logic         copy_pending,

  // counter increments
  output logic         hit_accepted,
  output logic         hit_repeated
);

  localparam int          WIRES      = 36;
  localparam int          CELLS      = 8 * WIRES;
  localparam logic [14:0] COPY_START = 15'd3328;

  // ==========================================================================
  // Address stage
  // ==========================================================================

  logic        stage_hit;
  logic        stage_tick;
  logic [8:0]  stage_addr;
  logic [15:0] stage_time;
  logic        stage_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_hit  <= 1'b0;
      stage_tick <= 1'b0;
    end else begin
      stage_hit  <= hit_valid & ~hit_tick & (hit_wire < 6'(WIRES));
      stage_tick <= hit_valid & hit_tick;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_valid) begin
      stage_addr <= 9'({hit_layer, 5'd0}) + 9'({hit_layer, 2'd0}) + 9'(hit_wire);
      stage_time <= hit_time;
      stage_late <= !hit_time[15] && (hit_time[14:0] >= COPY_START);
    end
  end

  // ==========================================================================
  // Occupancy maps and copy flags
  // ==========================================================================

  logic [CELLS-1:0] occupancy [2];
  logic [CELLS-1:0] copied    [2];
  logic [511:0]     fill_map;
  logic [511:0]     fill_copied;
  logic [511:0]     other_map;
  logic             occupied;
  logic             replace;
  logic             copies_open;
  logic             other_clear;

  // Padded to the full address range, so that no read falls outside the map.
  assign fill_map    = 512'(occupancy[fill_bank]);
  assign fill_copied = 512'(copied[fill_bank]);
  assign other_map   = 512'(occupancy[~fill_bank]);
  assign occupied    = fill_map[stage_addr];
  assign replace     = fill_copied[stage_addr];

  // The other bank is cleared once the previous fit has stopped reading it.
  // A tick that comes before then clears it as it starts filling, without
  // copies, so that no hit of an older window is left in its map.
  assign other_clear = !copies_open && (fit_reads_done || stage_tick);

  // A hit in the cycle of a clear keeps its bit, so that it is never written
  // into the buffer without being seen by the fit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy[0] <= '0;
      occupancy[1] <= '0;
      copied[0]    <= '0;
      copied[1]    <= '0;
      fill_bank    <= 1'b0;
      swap         <= 1'b0;
      copies_open  <= 1'b1;
    end else begin
      swap <= stage_tick;

      if (stage_tick) begin
        fill_bank   <= ~fill_bank;
        copies_open <= 1'b0;
      end else if (other_clear) begin
        copies_open <= 1'b1;
      end

      if (other_clear) begin
        occupancy[~fill_bank] <= '0;
        copied[~fill_bank]    <= '0;
      end

      if (clear) begin
        occupancy[0] <= '0;
        occupancy[1] <= '0;
        copied[0]    <= '0;
        copied[1]    <= '0;
      end

      if (write_req) begin
        occupancy[fill_bank][stage_addr] <= 1'b1;
        copied[fill_bank][stage_addr]    <= 1'b0;
      end

      if (copy_req) begin
        occupancy[~fill_bank][stage_addr] <= 1'b1;
        copied[~fill_bank][stage_addr]    <= 1'b1;
      end
    end
  end

  assign read_map     = fill_bank ? occupancy[0] : occupancy[1];
  assign copy_pending = ~copies_open;

  // ==========================================================================
  // Buffer write
  // ==========================================================================

  // A hit on a wire that holds a copy of the last window overwrites the copy.
  assign write_req  = stage_hit & (~occupied | replace);
  assign write_addr = stage_addr[8:1];
  assign write_data = {stage_time, stage_time};
  assign write_mask = stage_addr[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;

  // copy relative to the next window
  assign copy_req  = write_req & stage_late & copies_open;
  assign copy_data = {stage_time[15:12] - 4'd1, stage_time[11:0],
                      stage_time[15:12] - 4'd1, stage_time[11:0]};

  assign hit_accepted = write_req;
  assign hit_repeated = stage_hit & occupied & ~replace;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  /* verilator lint_off SYNCASYNCNET */
  assert_copy_to_free_wire: assert property (
    @(posedge clk) disable iff (!rst_n)
      copy_req |-> !other_map[stage_addr]
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
