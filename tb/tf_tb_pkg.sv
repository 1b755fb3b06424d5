// ============================================================================
// tf_tb_pkg.sv
// Register map and helpers of the top-level testbench
// ============================================================================

`timescale 1ns/1ps

package tf_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CONTROL        = 12'h001;
  localparam logic [11:0] REG_STATUS         = 12'h002;
  localparam logic [11:0] REG_WINDOW         = 12'h003;
  localparam logic [11:0] REG_HITS_IN        = 12'h008;
  localparam logic [11:0] REG_HITS_MASKED    = 12'h00C;
  localparam logic [11:0] REG_HITS_OVERFLOW  = 12'h00D;
  localparam logic [11:0] REG_HITS_CONFLICT  = 12'h00E;
  localparam logic [11:0] REG_HITS_STOPPED   = 12'h00F;
  localparam logic [11:0] REG_SEG_OUT        = 12'h010;
  localparam logic [11:0] REG_SEG_DUPLICATES = 12'h011;
  localparam logic [11:0] REG_SEG_DROPPED    = 12'h012;
  localparam logic [11:0] REG_PARAM          = 12'h020;
  localparam logic [11:0] REG_ENGINE         = 12'h080;
  localparam logic [11:0] REG_CALIB          = 12'h400;

  localparam logic [31:0] ID_VALUE           = 32'h5446_0001;
  localparam logic [31:0] IDCODE_VALUE       = 32'h1000_0001;

  // CONTROL bits
  localparam int CONTROL_RUN         = 0;
  localparam int CONTROL_BIST_START  = 1;
  localparam int CONTROL_COUNT_CLEAR = 2;

  // STATUS bits
  localparam int STATUS_BIST_BUSY = 0;
  localparam int STATUS_BIST_DONE = 1;
  localparam int STATUS_BIST_FAIL = 2;
  localparam int STATUS_CLEARED   = 3;

  // engine status words
  localparam int ENG_STATE         = 0;
  localparam int ENG_WINDOW        = 1;
  localparam int ENG_UPDATES_LO    = 2;
  localparam int ENG_UPDATES_HI    = 3;
  localparam int ENG_LANE_CYC_LO   = 4;
  localparam int ENG_LANE_CYC_HI   = 5;
  localparam int ENG_CANDIDATES    = 6;
  localparam int ENG_CAND_DROPPED  = 7;
  localparam int ENG_HITS_ACCEPTED = 8;
  localparam int ENG_HITS_REPEATED = 9;
  localparam int ENG_ROAD_EXTRA    = 10;
  localparam int ENG_WINDOWS_LATE  = 11;
  localparam int ENG_SEGMENTS      = 12;
  localparam int ENG_SEG_REJECTED  = 13;
  localparam int ENG_SLOTS_FREE    = 14;
  localparam int ENG_SEG_OUTSIDE   = 15;

  localparam int SLOTS = 256;

  // fit parameters at reset
  localparam int PARAMS = 12;

  localparam logic [15:0] PARAM_RESET [PARAMS] = '{
    16'd17164,  // VDRIFT
    16'd256,    // V_HIT
    16'd5461,   // P_X
    16'd4096,   // P_S
    16'd5461,   // P_T
    16'd5400,   // P_XT
    16'd128,    // SEED_D
    16'd64,     // MISS_PEN
    16'd6,      // MIN_HITS
    16'd8,      // CAND_MAX
    16'd256,    // DUP_DX
    16'd32      // DUP_DS
  };

  // ==========================================================================
  // Test access port
  // ==========================================================================

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_START  = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;

  // ==========================================================================
  // Windows and resets
  // ==========================================================================

  localparam int WINDOW_CYCLES = 512;
  localparam int WINDOW_OFFSET = 3;
  localparam int WINDOW_TDC    = 4096;

  localparam real MAIN_RESET_NS = 100.0;
  localparam real CFG_RESET_NS  = 100.0;
  localparam real TEST_RESET_NS = 160.0;

  // ==========================================================================
  // Stimulus records
  // ==========================================================================

  // hits.mem:   {phase[3:0], cycle[19:0], stream[3:0], 4'h0, word[31:0]}
  // writes.mem: {phase[3:0], address[11:0], data[31:0]}
  // segs.mem:   {phase[3:0], segment[63:0]}
  // counts.mem: {phase[3:0], address[11:0], delta[31:0]}
  localparam int MAX_HITS   = 65536;
  localparam int MAX_WRITES = 4096;
  localparam int MAX_SEGS   = 4096;
  localparam int MAX_COUNTS = 1024;

  localparam logic [3:0] PHASE_END = 4'hF;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Window in which a pin cycle falls; cycles before window 0 give -1.
  function automatic int pin_window(input longint cycle);
    if (cycle < WINDOW_OFFSET)
      return -1;
    return int'((cycle - WINDOW_OFFSET) / WINDOW_CYCLES);
  endfunction

  function automatic longint window_start(input int window);
    return longint'(window) * WINDOW_CYCLES + WINDOW_OFFSET;
  endfunction

  // Move a hit word by a whole number of windows.
  function automatic logic [31:0] shift_hit_word(input logic [31:0] word, input int windows);
    logic [19:0] time_field;
    time_field = word[27:8] + 20'(windows * WINDOW_TDC);
    return {word[31:28], time_field, word[7:0]};
  endfunction

  // Move a segment word by a whole number of windows.
  function automatic logic [63:0] shift_segment(input logic [63:0] word, input int windows);
    logic [5:0] window_bits;
    window_bits = word[5:0] + 6'(windows);
    return {word[63:6], window_bits};
  endfunction

  function automatic logic [11:0] engine_address(input int engine, input int word);
    return REG_ENGINE + 12'(32 * engine + word);
  endfunction

  function automatic logic [11:0] calib_address(input int stream, input int wire_address);
    return REG_CALIB + 12'(256 * stream + wire_address);
  endfunction

  // Global wires that reach exactly one engine.
  function automatic bit interior_wire(input int wire_index);
    return (wire_index % 32) >= 2 && (wire_index % 32) <= 29;
  endfunction

  // xorshift32, the same sequence in every simulator
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state = value;
    return value;
  endfunction

  function automatic string segment_text(input logic [63:0] word);
    return $sformatf("x=%0d s=%0d t=%0d chi2=%0d hits=%0d window=%0d",
                     word[63:48], $signed(word[47:36]), $signed(word[35:22]),
                     word[21:10], word[9:6], word[5:0]);
  endfunction

endpackage
