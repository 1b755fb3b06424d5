// ============================================================================
// tf_tap.sv
// IEEE 1149.1 test access port with BIST registers
// ============================================================================

module tf_tap #(
  parameter logic [31:0] IDCODE = 32'h1000_0001
) (
  input  logic       clk_test,
  input  logic       rst_test_n,

  input  logic       tap_tms,
  input  logic       tap_tdi,
  output logic       tap_tdo,

  output logic       bist_start_request,
  input  logic [7:0] bist_status
);

  // ==========================================================================
  // Controller
  // ==========================================================================

  typedef enum logic [3:0] {
    TAP_RESET,
    TAP_IDLE,
    TAP_SELECT_DR,
    TAP_CAPTURE_DR,
    TAP_SHIFT_DR,
    TAP_EXIT1_DR,
    TAP_PAUSE_DR,
    TAP_EXIT2_DR,
    TAP_UPDATE_DR,
    TAP_SELECT_IR,
    TAP_CAPTURE_IR,
    TAP_SHIFT_IR,
    TAP_EXIT1_IR,
    TAP_PAUSE_IR,
    TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TAP_RESET:      state_next = tap_tms ? TAP_RESET     : TAP_IDLE;
      TAP_IDLE:       state_next = tap_tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  state_next = tap_tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: state_next = tap_tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   state_next = tap_tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   state_next = tap_tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   state_next = tap_tms ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   state_next = tap_tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  state_next = tap_tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  state_next = tap_tms ? TAP_RESET     : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: state_next = tap_tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   state_next = tap_tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   state_next = tap_tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   state_next = tap_tms ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   state_next = tap_tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      TAP_UPDATE_IR:  state_next = tap_tms ? TAP_SELECT_DR : TAP_IDLE;
      default:        state_next = TAP_RESET;
    endcase
  end

  always_ff @(posedge clk_test or negedge rst_test_n) begin
    if (!rst_test_n) begin
      state <= TAP_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  localparam logic [3:0] INSTR_IDCODE      = 4'b0001;
  localparam logic [3:0] INSTR_BIST_START  = 4'b0100;
  localparam logic [3:0] INSTR_BIST_STATUS = 4'b0101;

  logic [3:0] ir_shift;
  logic [3:0] ir_shift_next;
  logic [3:0] instruction;

  always_comb begin
    case (state)
      TAP_CAPTURE_IR: ir_shift_next = 4'b0001;
      TAP_SHIFT_IR:   ir_shift_next = {tap_tdi, ir_shift[3:1]};
      default:        ir_shift_next = ir_shift;
    endcase
  end

  always_ff @(posedge clk_test) begin
    if (state == TAP_CAPTURE_IR || state == TAP_SHIFT_IR) ir_shift <= ir_shift_next;
  end

  always_ff @(posedge clk_test or negedge rst_test_n) begin
    if (!rst_test_n) begin
      instruction <= INSTR_IDCODE;
    end else if (state == TAP_RESET) begin
      instruction <= INSTR_IDCODE;
    end else if (state == TAP_UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // BIST status. The register file changes done only after the other bits
  // have stood longer than this synchronizer and their skew, and changes
  // them only while done is low. The result bits are therefore taken once,
  // on the cycle after the synchronized done rises, and shown only while it
  // stays high; otherwise the word shows busy alone. busy falls only after
  // done has risen and rises before done falls, so busy reads high until
  // the result is shown. Bits: engine failures, cleared, fail, done, busy.
  logic [7:0] status_sync;
  logic       done_seen;
  logic [5:0] result;
  logic [7:0] status_word;

  tf_sync #(
    .WIDTH (8)
  ) u_status_sync (
    .clk   (clk_test),
    .rst_n (rst_test_n),
    .d     (bist_status),
    .q     (status_sync)
  );

  always_ff @(posedge clk_test or negedge rst_test_n) begin
    if (!rst_test_n) begin
      done_seen <= 1'b0;
      result    <= '0;
    end else begin
      done_seen <= status_sync[1];
      if (status_sync[1] && !done_seen) result <= status_sync[7:2];
    end
  end

  assign status_word = done_seen ? {result, 2'b10} : {7'd0, status_sync[0] | status_sync[1]};

  // One shift register serves every data register. TDI enters at the top bit
  // of the selected length, and all of them leave through bit 0.
  logic [31:0] dr_shift;
  logic [31:0] dr_shift_next;

  always_comb begin
    dr_shift_next = dr_shift;
    if (state == TAP_CAPTURE_DR) begin
      case (instruction)
        INSTR_IDCODE:      dr_shift_next = IDCODE;
        INSTR_BIST_STATUS: dr_shift_next = {24'd0, status_word};
        default:           dr_shift_next = 32'd0;
      endcase
    end else if (state == TAP_SHIFT_DR) begin
      case (instruction)
        INSTR_IDCODE:      dr_shift_next       = {tap_tdi, dr_shift[31:1]};
        INSTR_BIST_STATUS: dr_shift_next[7:0]  = {tap_tdi, dr_shift[7:1]};
        default:           dr_shift_next[0]    = tap_tdi;
      endcase
    end
  end

  always_ff @(posedge clk_test) begin
    if (state == TAP_CAPTURE_DR || state == TAP_SHIFT_DR) dr_shift <= dr_shift_next;
  end

  // ==========================================================================
  // BIST start level
  // ==========================================================================

  always_ff @(posedge clk_test or negedge rst_test_n) begin
    if (!rst_test_n) begin
      bist_start_request <= 1'b0;
    end else if (state == TAP_RESET) begin
      bist_start_request <= 1'b0;
    end else if (state == TAP_UPDATE_DR && instruction == INSTR_BIST_START) begin
      bist_start_request <= dr_shift[0];
    end
  end

  // ==========================================================================
  // TDO
  // ==========================================================================

  // TDO is launched on the rising edge that enters each Shift-xR cycle, with
  // the bit that a falling-edge TDO would show in that cycle. The tester's
  // rising-edge sample then reads the bits of a standard TAP.
  always_ff @(posedge clk_test or negedge rst_test_n) begin
    if (!rst_test_n) begin
      tap_tdo <= 1'b0;
    end else if (state_next == TAP_SHIFT_IR) begin
      tap_tdo <= ir_shift_next[0];
    end else if (state_next == TAP_SHIFT_DR) begin
      tap_tdo <= dr_shift_next[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
