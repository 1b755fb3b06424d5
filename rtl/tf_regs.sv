// ============================================================================
// tf_regs.sv
// Register file, counters and BIST control
// ============================================================================

module tf_regs #(
  parameter int LINK_STAGES = 0
) (
  input  logic             clk,
  // The checks read the reset as a plain enable.
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  output logic [3:0]       cal_req,
  output logic             cal_we,
  output logic [7:0]       cal_addr,
  output logic [31:0]      cal_wdata,
  input  logic [3:0]       cal_ack,
  input  logic [3:0][31:0] cal_rdata,

  output logic             par_we,
  output logic [3:0]       par_addr,
  output logic [15:0]      par_data,

  output logic [3:0]       sts_req,
  output logic [3:0]       sts_addr,
  input  logic [3:0]       sts_ack,
  input  logic [3:0][15:0] sts_data,

  input  logic [3:0]       gate_open,
  output logic [3:0]       engine_request,

  output logic             run,
  input  logic [15:0]      window,

  input  logic [3:0]       event_seen,
  input  logic [3:0]       event_masked,
  input  logic [3:0]       event_conflict,
  input  logic [3:0]       event_stopped,
  input  logic [3:0]       event_overflow,
  input  logic             event_out,
  input  logic             event_duplicate,
  input  logic [2:0]       event_dropped,

  input  logic             bist_start_request,
  output logic             bist_start,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic             bist_fail,
  input  logic             bist_stop,
  input  logic             bist_en,
  input  logic             bist_clear,
  input  logic [3:0]       engine_busy,
  input  logic [3:0]       engine_bist_done,
  input  logic [3:0]       engine_bist_fail,
  output logic [7:0]       bist_status
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] DESIGN_ID = 32'h5446_0001;

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS  = 12'h002;
  localparam logic [11:0] ADDR_WINDOW  = 12'h003;

  localparam int COUNTERS = 11;

  localparam int HITS_MASKED    = 4;
  localparam int HITS_OVERFLOW  = 5;
  localparam int HITS_CONFLICT  = 6;
  localparam int HITS_STOPPED   = 7;
  localparam int SEG_OUT        = 8;
  localparam int SEG_DUPLICATES = 9;
  localparam int SEG_DROPPED    = 10;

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

  localparam logic [2:0] STATE_IDLE   = 3'd0;
  localparam logic [2:0] STATE_CALIB  = 3'd1;
  localparam logic [2:0] STATE_PARAM  = 3'd2;
  localparam logic [2:0] STATE_STATUS = 3'd3;
  localparam logic [2:0] STATE_REPLY  = 3'd4;
  localparam logic [2:0] STATE_SPREAD = 3'd5;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       select_calib;
  logic       select_param;
  logic       select_engine;
  logic       select_counter;
  logic [3:0] counter_index;
  logic [3:0] param_index;
  logic [1:0] engine_index;
  logic [1:0] stream_index;

  assign select_calib   = reg_addr[11:10] == 2'b01;
  assign select_param   = reg_addr[11:4] == 8'h02 && reg_addr[3:0] < 4'd12;
  assign select_engine  = reg_addr[11:7] == 5'b00001 && !reg_addr[4];
  assign select_counter = reg_addr[11:5] == 7'd0 && reg_addr[4:0] >= 5'h08 && reg_addr[4:0] <= 5'h12;
  assign counter_index  = 4'(reg_addr[4:0] - 5'h08);
  assign param_index    = reg_addr[3:0];
  assign engine_index   = reg_addr[6:5];
  assign stream_index   = reg_addr[9:8];

  // ==========================================================================
  // BIST start
  // ==========================================================================

  // The TAP's level is only trusted once the synchronizer has settled after
  // reset, or a level left at one would look like a rising edge.
  logic       request_sync;
  logic       request_seen;
  logic [1:0] settle_count;
  logic       settled;
  logic       request_rise;
  logic       control_write;
  logic       start_request;

  tf_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_start_request),
    .q     (request_sync)
  );

  assign settled       = settle_count == 2'd3;
  assign request_rise  = settled && request_sync && !request_seen;
  assign control_write = reg_req && reg_we && reg_addr == ADDR_CONTROL;
  assign start_request = (control_write && reg_wdata[1]) || request_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      request_seen <= 1'b0;
      bist_start   <= 1'b0;
    end else begin
      if (!settled) settle_count <= settle_count + 2'd1;
      request_seen <= request_sync;
      bist_start   <= start_request && !bist_busy && !bist_stop;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // An engine that never reported done by the BIST exit was cut off by the
  // time-out, so its failure flag is set at the clear pulse.
  logic       cleared;
  logic [3:0] engine_fail;
  logic [3:0] engine_done_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared          <= 1'b0;
      engine_fail      <= '0;
      engine_done_seen <= '0;
    end else begin
      if (bist_start) begin
        cleared          <= 1'b0;
        engine_fail      <= '0;
        engine_done_seen <= '0;
      end else begin
        if (bist_clear) cleared <= 1'b1;
        if (bist_en) engine_done_seen <= engine_done_seen | engine_bist_done;
        engine_fail <= engine_fail
                     | (engine_bist_done & engine_bist_fail)
                     | ({4{bist_clear}} & ~engine_done_seen);
      end
    end
  end

  // ==========================================================================
  // Status for the TAP
  // ==========================================================================

  // The TAP takes each bit of bist_status through a synchronizer of its own
  // and the result bits only with done, so the word changes one part at a
  // time, each only after the previous change has stood for STATUS_HOLD
  // cycles, longer than a clk_test synchronizer and the skew between the
  // bits. At a start busy rises, then done falls, then the result bits
  // follow; at the end the result bits change, then done rises, then busy
  // falls. Bits: engine failures, cleared, fail, done, busy.
  localparam int STATUS_HOLD = 16;

  logic [7:0] status_now;
  logic [7:0] status_next;
  logic [4:0] status_age;

  assign status_now = {engine_fail, cleared, bist_fail, bist_done, bist_busy};

  always_comb begin
    status_next = bist_status;
    if (status_now[0] && !bist_status[0])
      status_next[0] = 1'b1;
    else if (!status_now[1] && bist_status[1] && bist_status[0])
      status_next[1] = 1'b0;
    else if (!bist_status[1] && bist_status[7:2] != status_now[7:2])
      status_next[7:2] = status_now[7:2];
    else if (status_now[1] && !bist_status[1])
      status_next[1] = 1'b1;
    else if (!status_now[0] && bist_status[0] && bist_status[1] == status_now[1])
      status_next[0] = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_status <= '0;
      status_age  <= '0;
    end else if (status_age != 5'(STATUS_HOLD)) begin
      status_age <= status_age + 5'd1;
    end else if (status_next != bist_status) begin
      bist_status <= status_next;
      status_age  <= '0;
    end
  end

  // ==========================================================================
  // Control and parameters
  // ==========================================================================

  logic              count_clear;
  logic [PARAMS-1:0] param_write;
  logic [15:0]       param [PARAMS];

  assign count_clear = control_write && reg_wdata[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b1;
    end else if (control_write) begin
      run <= reg_wdata[0];
    end
  end

  for (genvar n = 0; n < PARAMS; n++) begin : g_param
    assign param_write[n] = reg_req && reg_we && select_param && param_index == n;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        param[n] <= PARAM_RESET[n];
      end else if (param_write[n]) begin
        param[n] <= reg_wdata[15:0];
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // An overlap hit can be refused by the FIFOs of both its engines, so
  // HITS_OVERFLOW can take up to eight in one cycle.
  logic [31:0] counter   [COUNTERS];
  logic [3:0]  increment [COUNTERS];

  function automatic logic [3:0] ones(input logic [3:0] bits);
    return 4'(bits[0]) + 4'(bits[1]) + 4'(bits[2]) + 4'(bits[3]);
  endfunction

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      increment[s] = {3'b000, event_seen[s]};
    end
    increment[HITS_MASKED]    = ones(event_masked);
    increment[HITS_OVERFLOW]  = event_overflow;
    increment[HITS_CONFLICT]  = ones(event_conflict);
    increment[HITS_STOPPED]   = ones(event_stopped);
    increment[SEG_OUT]        = {3'b000, event_out};
    increment[SEG_DUPLICATES] = {3'b000, event_duplicate};
    increment[SEG_DROPPED]    = {1'b0, event_dropped};
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (count_clear) begin
        counter[i] <= '0;
      end else if (increment[i] != 4'd0) begin
        counter[i] <= counter[i] + 32'(increment[i]);
      end
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_ID:      read_value = DESIGN_ID;
      ADDR_CONTROL: read_value = {31'd0, run};
      ADDR_STATUS:  read_value = {20'd0, engine_fail, engine_busy, cleared, bist_fail, bist_done, bist_busy};
      ADDR_WINDOW:  read_value = {16'd0, window};
      default:      read_value = '0;
    endcase
    for (int i = 0; i < COUNTERS; i++) begin
      if (select_counter && counter_index == 4'(i)) read_value = counter[i];
    end
    for (int n = 0; n < PARAMS; n++) begin
      if (select_param && param_index == 4'(n)) read_value = {16'd0, param[n]};
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // Calibration words are out of reach from BIST entry until one cycle
  // after BIST_EN falls, so that no functional access meets a BIST_EN edge.
  logic       bist_en_seen;
  logic       calib_blocked;
  logic [2:0] state;
  logic [1:0] target;
  logic       status_sent;
  logic [2:0] param_hold;
  logic [3:0] bist_hold;
  logic [3:0] spread_count;

  assign calib_blocked = bist_stop || bist_en || bist_en_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      target       <= '0;
      status_sent  <= 1'b0;
      spread_count <= '0;
      cal_req      <= '0;
      sts_req      <= '0;
      par_we       <= 1'b0;
      reg_ack      <= 1'b0;
      bist_en_seen <= 1'b0;
    end else begin
      cal_req      <= '0;
      sts_req      <= '0;
      par_we       <= 1'b0;
      reg_ack      <= 1'b0;
      bist_en_seen <= bist_en;

      case (state)

        STATE_IDLE: begin
          if (reg_req) begin
            target <= select_calib ? stream_index : engine_index;
            if (select_calib && !calib_blocked) begin
              cal_req[stream_index] <= 1'b1;
              state                 <= STATE_CALIB;
            end else if (select_param && reg_we) begin
              state <= STATE_PARAM;
            end else if (select_engine && !reg_we) begin
              status_sent <= 1'b0;
              state       <= STATE_STATUS;
            end else begin
              state <= STATE_REPLY;
            end
          end
        end

        STATE_CALIB: begin
          if (cal_ack[target]) begin
            reg_ack <= 1'b1;
            state   <= STATE_IDLE;
          end
        end

        STATE_PARAM: begin
          if (&gate_open) begin
            par_we       <= 1'b1;
            spread_count <= 4'(LINK_STAGES);
            state        <= STATE_SPREAD;
          end
        end

        // A parameter write is acknowledged once it has passed the link
        // stages, so that it is in every engine before the host sees it done.
        STATE_SPREAD: begin
          if (spread_count == 4'd0) begin
            reg_ack <= 1'b1;
            state   <= STATE_IDLE;
          end else begin
            spread_count <= spread_count - 4'd1;
          end
        end

        STATE_STATUS: begin
          if (!status_sent && gate_open[target]) begin
            sts_req[target] <= 1'b1;
            status_sent     <= 1'b1;
          end
          if (status_sent && sts_ack[target]) begin
            reg_ack <= 1'b1;
            state   <= STATE_IDLE;
          end
        end

        STATE_REPLY: begin
          reg_ack <= 1'b1;
          state   <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end

      endcase
    end
  end

  // ==========================================================================
  // Request data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && reg_req) begin
      cal_we    <= reg_we;
      cal_addr  <= reg_addr[7:0];
      cal_wdata <= reg_wdata;
      sts_addr  <= reg_addr[3:0];
      par_addr  <= param_index;
      par_data  <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && reg_req) begin
      reg_rdata <= reg_we ? 32'd0 : read_value;
    end else if (state == STATE_CALIB && cal_ack[target]) begin
      reg_rdata <= cal_we ? 32'd0 : cal_rdata[target];
    end else if (state == STATE_STATUS && status_sent && sts_ack[target]) begin
      reg_rdata <= {16'd0, sts_data[target]};
    end
  end

  // ==========================================================================
  // Engine gate requests
  // ==========================================================================

  // A broadcast parameter passes two registers in the engine, so the gates
  // stay open a few cycles after par_we. The BIST term also covers the
  // clear pulse at its exit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      param_hold <= '0;
      bist_hold  <= '0;
    end else begin
      if (par_we) begin
        param_hold <= 3'd7;
      end else if (param_hold != 3'd0) begin
        param_hold <= param_hold - 3'd1;
      end
      if (bist_stop || bist_busy) begin
        bist_hold <= 4'd15;
      end else if (bist_hold != 4'd0) begin
        bist_hold <= bist_hold - 4'd1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      engine_request[k] = state == STATE_PARAM
                       || (state == STATE_STATUS && target == k[1:0])
                       || param_hold != 3'd0
                       || bist_hold != 4'd0
                       || bist_stop;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(reg_req && state != STATE_IDLE))
        else $error("register request while the previous one is open");
    end
  end

endmodule
