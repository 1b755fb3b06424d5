// ============================================================================
// tf_dispatch.sv
// Hit dispatch, window count and engine ticks
// ============================================================================

module tf_dispatch #(
  parameter int LINK_STAGES = 0
) (
  input  logic             clk,
  // The checks read the reset as a plain enable.
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [3:0]       in_valid,
  input  logic [3:0][2:0]  in_layer,
  input  logic [3:0][6:0]  in_wire,
  input  logic [3:0][15:0] in_time,
  input  logic [3:0]       in_parity,

  input  logic             run,
  input  logic             bist_stop,
  output logic             intake_run,
  output logic [15:0]      window,

  input  logic [3:0]       gate_open,
  output logic [3:0]       engine_wake,
  output logic             empty,

  output logic [3:0]       eng_hit_valid,
  output logic [3:0]       eng_hit_tick,
  output logic [3:0][2:0]  eng_hit_layer,
  output logic [3:0][5:0]  eng_hit_wire,
  output logic [3:0][15:0] eng_hit_time,

  output logic [3:0]       event_overflow
);

  // ==========================================================================
  // Window counter
  // ==========================================================================

  // The count starts three cycles after reset release so that, with the
  // two-stage reset synchronizer, the port register and the calibration
  // input register, window n takes the hits presented at the pins in
  // cycles 512n+3 to 512n+514.
  logic [2:0]  start_delay;
  logic        counting;
  logic [8:0]  phase;
  logic        tick_window;

  assign counting = start_delay[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= 3'b000;
      phase       <= '0;
      window      <= '0;
    end else begin
      start_delay <= {start_delay[1:0], 1'b1};
      if (counting) begin
        phase <= phase + 9'd1;
        if (phase == 9'd511) window <= window + 16'd1;
      end
    end
  end

  assign tick_window = (phase >= 9'd508) || (phase <= 9'd3);

  // ==========================================================================
  // Intake control
  // ==========================================================================

  // After BIST, intake stays stopped until the next window boundary.
  logic bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_hold  <= 1'b0;
      intake_run <= 1'b0;
    end else begin
      if (bist_stop) begin
        bist_hold <= 1'b1;
      end else if (counting && phase == 9'd511) begin
        bist_hold <= 1'b0;
      end
      intake_run <= run && !bist_stop && !bist_hold;
    end
  end

  // ==========================================================================
  // Tick request
  // ==========================================================================

  // The window parity reaches the arbiters three cycles after the counter,
  // in the cycle in which the last hit of the old window first shows in its
  // FIFO. A longer delay idles the arbiters for a cycle at every boundary.
  logic [2:0] parity_delay;
  logic       tick_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_delay <= '0;
    end else begin
      parity_delay <= {parity_delay[1:0], window[0]};
    end
  end

  assign tick_parity = parity_delay[2];

  // ==========================================================================
  // Targets and local wires
  // ==========================================================================

  logic [3:0][3:0]      target;
  logic [3:0][3:0][5:0] local_wire;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        target[s][k]     = 1'b0;
        local_wire[s][k] = 6'd0;
        if (in_wire[s][6:5] == k[1:0]) begin
          target[s][k]     = 1'b1;
          local_wire[s][k] = {1'b0, in_wire[s][4:0]} + 6'd2;
        end else if (k < 3 && in_wire[s][6:5] == k[1:0] + 2'd1 && in_wire[s][4:1] == 4'd0) begin
          target[s][k]     = 1'b1;
          local_wire[s][k] = {5'd17, in_wire[s][0]};
        end else if (k > 0 && in_wire[s][6:5] == k[1:0] - 2'd1 && in_wire[s][4:1] == 4'd15) begin
          target[s][k]     = 1'b1;
          local_wire[s][k] = {5'd0, in_wire[s][0]};
        end
      end
    end
  end

  // ==========================================================================
  // FIFOs
  // ==========================================================================

  // entry: {parity, layer bit, local wire, td}
  localparam int ENTRY_WIDTH = 24;

  logic [3:0][3:0][1:0]             write_pointer;
  logic [3:0][3:0][1:0]             read_pointer;
  logic [3:0][3:0][2:0]             fill;
  logic [3:0][3:0]                  push;
  logic [3:0][3:0]                  pop;
  logic [3:0][3:0]                  full;
  logic [3:0][3:0]                  nonempty;
  logic [ENTRY_WIDTH-1:0]           head [4][4];
  logic [3:0][3:0]                  refused;
  logic [3:0]                       arriving;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        full[s][k]     = fill[s][k][2];
        nonempty[s][k] = fill[s][k] != 3'd0;
        push[s][k]     = in_valid[s] && target[s][k] && !full[s][k];
        refused[s][k]  = in_valid[s] && target[s][k] && full[s][k];
      end
    end
    for (int k = 0; k < 4; k++) begin
      arriving[k] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (in_valid[s] && target[s][k]) arriving[k] = 1'b1;
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_stream
    for (genvar k = 0; k < 4; k++) begin : g_engine

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          write_pointer[s][k] <= '0;
          read_pointer[s][k]  <= '0;
          fill[s][k]          <= '0;
        end else begin
          if (push[s][k]) write_pointer[s][k] <= write_pointer[s][k] + 2'd1;
          if (pop[s][k])  read_pointer[s][k]  <= read_pointer[s][k] + 2'd1;
          if (push[s][k] && !pop[s][k]) begin
            fill[s][k] <= fill[s][k] + 3'd1;
          end else if (pop[s][k] && !push[s][k]) begin
            fill[s][k] <= fill[s][k] - 3'd1;
          end
        end
      end

      logic [ENTRY_WIDTH-1:0] entry [4];

      always_ff @(posedge clk) begin
        if (push[s][k]) entry[write_pointer[s][k]] <= {in_parity[s], in_layer[s][0], local_wire[s][k], in_time[s]};
      end

      assign head[s][k] = entry[read_pointer[s][k]];

    end
  end

  // ==========================================================================
  // Arbiters
  // ==========================================================================

  logic [3:0]      engine_parity;
  logic [3:0][1:0] round_robin;
  logic [3:0][3:0] eligible;
  logic [3:0]      current_queued;
  logic [3:0]      tick_pending;
  logic [3:0]      issue_hit;
  logic [3:0]      issue_tick;
  logic [3:0][1:0] grant;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      current_queued[k] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        eligible[k][s] = nonempty[s][k] && head[s][k][23] == engine_parity[k];
        if (eligible[k][s]) current_queued[k] = 1'b1;
      end
      tick_pending[k] = engine_parity[k] != tick_parity;
      issue_tick[k]   = gate_open[k] && tick_pending[k] && !current_queued[k];
      issue_hit[k]    = gate_open[k] && current_queued[k];

      grant[k] = round_robin[k];
      for (int step = 3; step >= 0; step--) begin
        if (eligible[k][round_robin[k] + step[1:0]]) grant[k] = round_robin[k] + step[1:0];
      end

      for (int s = 0; s < 4; s++) begin
        pop[s][k] = issue_hit[k] && grant[k] == s[1:0];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_arbiter

    logic [ENTRY_WIDTH-2:0] granted;

    assign granted = head[grant[k]][k][ENTRY_WIDTH-2:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        engine_parity[k] <= 1'b0;
        round_robin[k]   <= '0;
        eng_hit_valid[k] <= 1'b0;
        eng_hit_tick[k]  <= 1'b0;
      end else begin
        if (issue_tick[k]) engine_parity[k] <= !engine_parity[k];
        if (issue_hit[k])  round_robin[k]   <= grant[k] + 2'd1;
        eng_hit_valid[k] <= issue_hit[k] || issue_tick[k];
        eng_hit_tick[k]  <= issue_tick[k];
      end
    end

    always_ff @(posedge clk) begin
      if (issue_hit[k]) begin
        eng_hit_layer[k] <= {grant[k], granted[22]};
        eng_hit_wire[k]  <= granted[21:16];
        eng_hit_time[k]  <= granted[15:0];
      end
    end

  end

  // ==========================================================================
  // Gate terms
  // ==========================================================================

  // A hit arriving at a FIFO opens the gate for the next cycle, so that it
  // can leave in the cycle after it is written even from an idle engine.
  // The engine's input and ingress stages still need clock edges after the
  // last transfer, so the term is held for 15 cycles. With deeper engine
  // links it is held until a tick's busy flag can be back, or the gate
  // would shut in between.
  localparam int WAKE_HOLD  = 2 * LINK_STAGES + 2 > 15 ? 2 * LINK_STAGES + 2 : 15;
  localparam int HOLD_WIDTH = $clog2(WAKE_HOLD + 1);

  logic [3:0][HOLD_WIDTH-1:0] wake_hold;
  logic [3:0]                 waiting;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      waiting[k] = arriving[k] || eng_hit_valid[k] || tick_pending[k];
      for (int s = 0; s < 4; s++) begin
        if (nonempty[s][k]) waiting[k] = 1'b1;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_wake
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wake_hold[k] <= '0;
      end else if (waiting[k]) begin
        wake_hold[k] <= HOLD_WIDTH'(WAKE_HOLD);
      end else if (wake_hold[k] != '0) begin
        wake_hold[k] <= wake_hold[k] - 1'b1;
      end
    end
    assign engine_wake[k] = tick_window || waiting[k] || wake_hold[k] != '0;
  end

  // ==========================================================================
  // Drops and idle
  // ==========================================================================

  // Every refusing FIFO counts, so an overlap hit refused by both of its
  // engines counts twice.
  logic [3:0] refusals;

  always_comb begin
    refusals = '0;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        refusals = refusals + 4'(refused[s][k]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_overflow <= '0;
    end else begin
      event_overflow <= refusals;
    end
  end

  always_comb begin
    empty = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (waiting[k]) empty = 1'b0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The FIFOs keep only the layer's low bit, since stream s carries layers
  // 2s and 2s+1. A hit must reach its FIFO with the parity that the arbiters
  // are ticking towards, or the tick could pass it.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst_n && in_valid[s]) begin
        assert (in_layer[s][2:1] == s[1:0])
          else $error("stream %0d delivered layer %0d", s, in_layer[s]);
        assert (in_parity[s] == tick_parity)
          else $error("stream %0d delivered a hit of parity %0d after the tick request", s, in_parity[s]);
      end
    end
  end

endmodule
