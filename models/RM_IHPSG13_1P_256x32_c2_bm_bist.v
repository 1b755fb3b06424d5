// ============================================================================
// RM_IHPSG13_1P_256x32_c2_bm_bist.v
// Single-port 256x32 SRAM model with the BIST_EN switching rule
// ============================================================================

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  // written at the clock edges and, to undo a write, at a change of BIST_EN
  /* verilator lint_off MULTIDRIVEN */
  reg [31:0] memory [0:255];
  /* verilator lint_on MULTIDRIVEN */

  // ==========================================================================
  // Pin select
  // ==========================================================================

  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // ==========================================================================
  // BIST_EN changes
  // ==========================================================================

  // The changes are counted apart from the clocked state, so that a change
  // acts the moment it happens. Each edge takes two copies of the count. The
  // blocking copy is for the change process, which must see the write of
  // this edge. The nonblocking copy is for the output, which must not move
  // before the design has sampled it at the same edge.
  reg  [3:0] switch_count  = 4'd0;
  reg  [3:0] edge_switches = 4'd0;
  reg  [3:0] read_switches = 4'd0;

  reg        written         = 1'b0;
  reg  [7:0] written_address = 8'd0;
  reg [31:0] written_word    = 32'd0;

  // A legal write that is followed by a change before the next edge is undone
  // here. The word comes from the edge's own copy and not from the array, and
  // the assignment is nonblocking, so that it lands after the write whatever
  // order the simulator runs the two processes in.
  always @(posedge A_BIST_EN or negedge A_BIST_EN) begin
    if (written && switch_count == edge_switches)
      memory[written_address] <= ~written_word;
    switch_count = switch_count + 4'd1;
  end

  // ==========================================================================
  // Access
  // ==========================================================================

  reg [31:0] dout_word;
  reg        dout_live = 1'b0;

  always @(posedge clock) begin : access
    reg        late;
    reg        reading;
    reg [31:0] word;

    late          = switch_count != edge_switches;
    edge_switches = switch_count;
    written       = 1'b0;
    reading       = 1'b0;

    // write and write-through
    if (enable == 1'b1 && write == 1'b1) begin
      word             = (memory[address] & ~mask) | (data & mask);
      memory[address] <= late ? ~word : word;
      written          = !late;
      written_address  = address;
      written_word     = word;
      reading          = read == 1'b1;
    end

    // read
    else if (enable == 1'b1 && read == 1'b1) begin
      word    = memory[address];
      reading = 1'b1;
    end

    // output, held when not reading
    if (reading) begin
      dout_word <= late ? ~word : word;
      dout_live <= !late;
    end else begin
      if (dout_live && late)
        dout_word <= ~dout_word;
      dout_live <= 1'b0;
    end
    read_switches <= switch_count;
  end

  // A read whose edge is followed by a change turns to its inverse at once,
  // before the edge that captures it.
  assign A_DOUT = dout_word ^ {32{dout_live && switch_count != read_switches}};

endmodule
