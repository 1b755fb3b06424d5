// ============================================================================
// RM_IHPSG13_2P_256x32_c2_bm_bist.v
// Two-port 256x32 SRAM model with the BIST_EN switching rule
// ============================================================================

module RM_IHPSG13_2P_256x32_c2_bm_bist (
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
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  // The ports share the array with no conflict handling. A read beside a
  // write of the same address at the same edge returns the old word, and of
  // two such writes the one of port B is kept. The array is also written at
  // a change of BIST_EN, to undo a write.
  /* verilator lint_off MULTIDRIVEN */
  reg [31:0] memory [0:255];
  /* verilator lint_on MULTIDRIVEN */

  // ==========================================================================
  // Pin select
  // ==========================================================================

  wire        a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire        b_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_read    = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [7:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;

  // ==========================================================================
  // BIST_EN changes
  // ==========================================================================

  // Each port counts the changes of its own BIST_EN apart from the clocked
  // state, so that a change acts the moment it happens. Each edge of the port
  // takes two copies of the count. The blocking copy is for the change
  // process, which must see the write of this edge. The nonblocking copy is
  // for the output, which must not move before the design has sampled it at
  // the same edge.
  reg  [3:0] a_switch_count    = 4'd0;
  reg  [3:0] a_edge_switches   = 4'd0;
  reg  [3:0] a_read_switches   = 4'd0;
  reg        a_written         = 1'b0;
  reg  [7:0] a_written_address = 8'd0;
  reg [31:0] a_written_word    = 32'd0;

  reg  [3:0] b_switch_count    = 4'd0;
  reg  [3:0] b_edge_switches   = 4'd0;
  reg  [3:0] b_read_switches   = 4'd0;
  reg        b_written         = 1'b0;
  reg  [7:0] b_written_address = 8'd0;
  reg [31:0] b_written_word    = 32'd0;

  // A legal write that is followed by a change before the next edge of its
  // port is undone here. The word comes from the edge's own copy and not from
  // the array, and the assignment is nonblocking, so that it lands after the
  // write whatever order the simulator runs the processes in.
  always @(posedge A_BIST_EN or negedge A_BIST_EN) begin
    if (a_written && a_switch_count == a_edge_switches)
      memory[a_written_address] <= ~a_written_word;
    a_switch_count = a_switch_count + 4'd1;
  end

  always @(posedge B_BIST_EN or negedge B_BIST_EN) begin
    if (b_written && b_switch_count == b_edge_switches)
      memory[b_written_address] <= ~b_written_word;
    b_switch_count = b_switch_count + 4'd1;
  end

  // ==========================================================================
  // Port A
  // ==========================================================================

  reg [31:0] a_dout_word;
  reg        a_dout_live = 1'b0;

  always @(posedge a_clock) begin : access_a
    reg        late;
    reg        reading;
    reg [31:0] word;

    late            = a_switch_count != a_edge_switches;
    a_edge_switches = a_switch_count;
    a_written       = 1'b0;
    reading         = 1'b0;

    // write and write-through
    if (a_enable == 1'b1 && a_write == 1'b1) begin
      word               = (memory[a_address] & ~a_mask) | (a_data & a_mask);
      memory[a_address] <= late ? ~word : word;
      a_written          = !late;
      a_written_address  = a_address;
      a_written_word     = word;
      reading            = a_read == 1'b1;
    end

    // read
    else if (a_enable == 1'b1 && a_read == 1'b1) begin
      word    = memory[a_address];
      reading = 1'b1;
    end

    // output, held when not reading
    if (reading) begin
      a_dout_word <= late ? ~word : word;
      a_dout_live <= !late;
    end else begin
      if (a_dout_live && late)
        a_dout_word <= ~a_dout_word;
      a_dout_live <= 1'b0;
    end
    a_read_switches <= a_switch_count;
  end

  // ==========================================================================
  // Port B
  // ==========================================================================

  reg [31:0] b_dout_word;
  reg        b_dout_live = 1'b0;

  always @(posedge b_clock) begin : access_b
    reg        late;
    reg        reading;
    reg [31:0] word;

    late            = b_switch_count != b_edge_switches;
    b_edge_switches = b_switch_count;
    b_written       = 1'b0;
    reading         = 1'b0;

    // write and write-through
    if (b_enable == 1'b1 && b_write == 1'b1) begin
      word               = (memory[b_address] & ~b_mask) | (b_data & b_mask);
      memory[b_address] <= late ? ~word : word;
      b_written          = !late;
      b_written_address  = b_address;
      b_written_word     = word;
      reading            = b_read == 1'b1;
    end

    // read
    else if (b_enable == 1'b1 && b_read == 1'b1) begin
      word    = memory[b_address];
      reading = 1'b1;
    end

    // output, held when not reading
    if (reading) begin
      b_dout_word <= late ? ~word : word;
      b_dout_live <= !late;
    end else begin
      if (b_dout_live && late)
        b_dout_word <= ~b_dout_word;
      b_dout_live <= 1'b0;
    end
    b_read_switches <= b_switch_count;
  end

  // A read whose edge is followed by a change turns to its inverse at once,
  // before the edge that captures it.
  assign A_DOUT = a_dout_word ^ {32{a_dout_live && a_switch_count != a_read_switches}};
  assign B_DOUT = b_dout_word ^ {32{b_dout_live && b_switch_count != b_read_switches}};

endmodule
