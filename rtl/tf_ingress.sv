// ============================================================================
// tf_ingress.sv
// Hit intake, occupancy maps and bank swap
// ============================================================================

module tf_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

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

  // banks
  output logic         fill_bank,
  output logic         swap,
  output logic [287:0] read_map,

  // counter increments
  output logic         hit_accepted,
  output logic         hit_repeated
);

  localparam int WIRES = 36;
  localparam int CELLS = 8 * WIRES;

  // ==========================================================================
  // Address stage
  // ==========================================================================

  logic        stage_hit;
  logic        stage_tick;
  logic [8:0]  stage_addr;
  logic [15:0] stage_time;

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
    end
  end

  // ==========================================================================
  // Occupancy maps
  // ==========================================================================

  logic [CELLS-1:0] occupancy [2];
  logic [511:0]     fill_map;
  logic             occupied;

  // Padded to the full address range, so that no read falls outside the map.
  assign fill_map = 512'(occupancy[fill_bank]);
  assign occupied = fill_map[stage_addr];

  // A hit in the cycle of a clear keeps its bit, so that it is never written
  // into the buffer without being seen by the fit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy[0] <= '0;
      occupancy[1] <= '0;
      fill_bank    <= 1'b0;
      swap         <= 1'b0;
    end else begin
      swap <= stage_tick;

      if (stage_tick) begin
        fill_bank             <= ~fill_bank;
        occupancy[~fill_bank] <= '0;
      end

      if (clear) begin
        occupancy[0] <= '0;
        occupancy[1] <= '0;
      end

      if (stage_hit && !occupied) begin
        occupancy[fill_bank][stage_addr] <= 1'b1;
      end
    end
  end

  assign read_map = fill_bank ? occupancy[0] : occupancy[1];

  // ==========================================================================
  // Buffer write
  // ==========================================================================

  assign write_req  = stage_hit & ~occupied;
  assign write_addr = stage_addr[8:1];
  assign write_data = {stage_time, stage_time};
  assign write_mask = stage_addr[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;

  assign hit_accepted = write_req;
  assign hit_repeated = stage_hit & occupied;

endmodule
