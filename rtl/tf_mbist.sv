// ============================================================================
// tf_mbist.sv
// March C- sequencer for a group of SRAM macros
// ============================================================================

module tf_mbist #(
  parameter int                  N_MACROS  = 1,
  parameter logic [N_MACROS-1:0] TP_MASK   = '0,
  parameter int                  N_ENGINES = 0
) (
  input  logic                                       clk,
  input  logic                                       rst_n,

  input  logic                                       start,
  output logic                                       intake_stop,
  input  logic                                       idle,
  output logic                                       busy,
  output logic                                       done,
  output logic                                       fail,

  output logic                                       bist_en,
  output logic                                       bist_req,
  output logic                                       bist_we,
  output logic                                       bist_port_b,
  output logic [7:0]                                 bist_addr,
  output logic                                       bist_data,
  input  logic [32*N_MACROS-1:0]                     rdata,

  output logic [(N_ENGINES > 0 ? N_ENGINES : 1)-1:0] engine_run,
  input  logic [(N_ENGINES > 0 ? N_ENGINES : 1)-1:0] engine_done,
  input  logic [(N_ENGINES > 0 ? N_ENGINES : 1)-1:0] engine_fail,

  output logic                                       clear
);

  localparam bit TOP_LEVEL    = (N_ENGINES > 0);
  localparam int ENGINE_WIDTH = TOP_LEVEL ? N_ENGINES : 1;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_STOP,
    STATE_ENTER,
    STATE_SETTLE,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_ENGINES,
    STATE_EXIT,
    STATE_QUIET,
    STATE_CLEAR,
    STATE_HOLD
  } state_t;

  state_t state;

  // ==========================================================================
  // March pointer
  // ==========================================================================

  // Elements 0 to 5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic [2:0] element;
  logic       phase;
  logic [7:0] count;

  logic       op_write;
  logic       op_data;
  logic       op_down;
  logic       word_done;
  logic       last_op;

  assign op_write  = (element == 3'd0) || phase;
  assign op_data   = op_write ? (element == 3'd1 || element == 3'd3)
                              : (element == 3'd2 || element == 3'd4);
  assign op_down   = (element == 3'd3) || (element == 3'd4);
  assign word_done = (element == 3'd0) || (element == 3'd5) || phase;
  assign last_op   = (element == 3'd5) && (count == 8'hFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      phase   <= 1'b0;
      count   <= 8'd0;
    end else if (state == STATE_SETTLE) begin
      element <= 3'd0;
      phase   <= 1'b0;
      count   <= 8'd0;
    end else if (state == STATE_MARCH) begin
      if (word_done) begin
        phase <= 1'b0;
        count <= count + 8'd1;
        if (count == 8'hFF) element <= element + 3'd1;
      end else begin
        phase <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Broadcast bus
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_req <= 1'b0;
    end else begin
      bist_req <= (state == STATE_MARCH);
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_MARCH) begin
      bist_we     <= op_write;
      bist_addr   <= op_down ? ~count : count;
      bist_data   <= op_data;
      bist_port_b <= (element == 3'd0) && (|TP_MASK);
    end
  end

  // ==========================================================================
  // Read compare
  // ==========================================================================

  // A read on the bus in cycle c has its data at every wrapper's rdata in c+2
  logic                check_1;
  logic                check_2;
  logic                expect_1;
  logic                expect_2;
  logic [N_MACROS-1:0] mismatch_now;
  logic [N_MACROS-1:0] mismatch;
  logic                march_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
    end else begin
      check_1 <= bist_req & ~bist_we;
      check_2 <= check_1;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_req) expect_1 <= bist_data;
    if (check_1) expect_2 <= expect_1;
  end

  for (genvar m = 0; m < N_MACROS; m++) begin : g_compare
    assign mismatch_now[m] = check_2 && (rdata[32*m +: 32] != {32{expect_2}});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch   <= '0;
      march_fail <= 1'b0;
    end else begin
      mismatch <= mismatch_now;
      if (state == STATE_IDLE) begin
        march_fail <= 1'b0;
      end else if (|mismatch) begin
        march_fail <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Engine handshake
  // ==========================================================================

  logic [ENGINE_WIDTH-1:0] engine_done_q;
  logic [ENGINE_WIDTH-1:0] engine_fail_q;
  logic                    idle_q;
  logic                    engines_finished;
  logic                    engines_timed_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_done_q <= '0;
      engine_fail_q <= '0;
      idle_q        <= 1'b0;
    end else begin
      engine_done_q <= engine_done;
      engine_fail_q <= engine_fail;
      idle_q        <= idle;
    end
  end

  assign engines_finished = !TOP_LEVEL || (&engine_done_q);

  // ==========================================================================
  // Engine time-out
  // ==========================================================================

  // The wait for the engines is cut after 4096 cycles, so that a dead engine
  // cannot leave hit intake stopped. Such an engine counts as failed.
  if (TOP_LEVEL) begin : g_timeout
    logic [11:0] wait_count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wait_count <= '0;
      end else if (state == STATE_DRAIN) begin
        wait_count <= '0;
      end else if (state == STATE_ENGINES && !engines_timed_out) begin
        wait_count <= wait_count + 12'd1;
      end
    end

    assign engines_timed_out = &wait_count;
  end else begin : g_no_timeout
    assign engines_timed_out = 1'b0;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic engine_fail_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= STATE_IDLE;
      engine_fail_seen <= 1'b0;
      intake_stop      <= 1'b0;
      busy             <= 1'b0;
      done             <= 1'b0;
      fail             <= 1'b0;
      bist_en          <= 1'b0;
      engine_run       <= '0;
      clear            <= 1'b0;
    end else begin
      clear <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (start) begin
            busy             <= 1'b1;
            done             <= 1'b0;
            fail             <= 1'b0;
            engine_fail_seen <= 1'b0;
            intake_stop      <= TOP_LEVEL;
            state            <= TOP_LEVEL ? STATE_STOP : STATE_ENTER;
          end
        end

        STATE_STOP: begin
          if (idle_q) state <= STATE_ENTER;
        end

        STATE_ENTER: begin
          bist_en <= 1'b1;
          state   <= STATE_SETTLE;
        end

        STATE_SETTLE: begin
          engine_run <= {ENGINE_WIDTH{TOP_LEVEL}};
          state      <= STATE_MARCH;
        end

        STATE_MARCH: begin
          if (last_op) state <= STATE_DRAIN;
        end

        // The last read is on the bus in the first cycle here. Its result is in
        // march_fail four cycles later, just in time for STATE_CLEAR.
        STATE_DRAIN: begin
          if (!bist_req) state <= TOP_LEVEL ? STATE_ENGINES : STATE_EXIT;
        end

        STATE_ENGINES: begin
          if (engines_finished || engines_timed_out) begin
            engine_fail_seen <= |(engine_fail_q | ~engine_done_q);
            state            <= STATE_EXIT;
          end
        end

        STATE_EXIT: begin
          bist_en <= 1'b0;
          state   <= STATE_QUIET;
        end

        STATE_QUIET: begin
          clear      <= 1'b1;
          engine_run <= '0;
          state      <= STATE_CLEAR;
        end

        STATE_CLEAR: begin
          busy        <= 1'b0;
          done        <= 1'b1;
          fail        <= march_fail | engine_fail_seen;
          intake_stop <= 1'b0;
          state       <= TOP_LEVEL ? STATE_IDLE : STATE_HOLD;
        end

        // An engine holds its result while bist_run stays high
        STATE_HOLD: begin
          if (!start) begin
            done  <= 1'b0;
            fail  <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
