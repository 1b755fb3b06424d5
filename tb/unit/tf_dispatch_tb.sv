// ============================================================================
// tf_dispatch_tb.sv
// Unit bench of the hit dispatcher
// ============================================================================

`timescale 1ns/1ps

module tf_dispatch_tb;

  logic             clk   = 1'b0;
  logic             rst_n = 1'b0;

  logic [3:0]       in_valid  = '0;
  logic [3:0][2:0]  in_layer  = '0;
  logic [3:0][6:0]  in_wire   = '0;
  logic [3:0][15:0] in_time   = '0;
  logic [3:0]       in_parity = '0;

  logic             run       = 1'b1;
  logic             bist_stop = 1'b0;
  logic             intake_run;
  logic [15:0]      window;

  logic [3:0]       gate_open = '0;
  logic [3:0]       engine_wake;
  logic             empty;

  logic [3:0]       eng_hit_valid;
  logic [3:0]       eng_hit_tick;
  logic [3:0][2:0]  eng_hit_layer;
  logic [3:0][5:0]  eng_hit_wire;
  logic [3:0][15:0] eng_hit_time;
  logic [3:0]       event_overflow;

  tf_dispatch dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_layer       (in_layer),
    .in_wire        (in_wire),
    .in_time        (in_time),
    .in_parity      (in_parity),
    .run            (run),
    .bist_stop      (bist_stop),
    .intake_run     (intake_run),
    .window         (window),
    .gate_open      (gate_open),
    .engine_wake    (engine_wake),
    .empty          (empty),
    .eng_hit_valid  (eng_hit_valid),
    .eng_hit_tick   (eng_hit_tick),
    .eng_hit_layer  (eng_hit_layer),
    .eng_hit_wire   (eng_hit_wire),
    .eng_hit_time   (eng_hit_time),
    .event_overflow (event_overflow)
  );

  always #3.125 clk = ~clk;

  initial begin
    #400000;
    $error("watchdog expired");
    $finish;
  end

  // ==========================================================================
  // Gate model
  // ==========================================================================

  // The gate's enable flop follows the wake term by one cycle. A blocked
  // engine keeps its gate shut whatever the dispatcher asks, and the model
  // counts the fill of a held engine's FIFOs, which nothing leaves.
  logic [3:0] block = '0;
  logic [3:0] hold  = '0;
  logic [3:0] gate_history;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_open    <= '0;
      gate_history <= '0;
    end else begin
      gate_open    <= engine_wake & ~block;
      gate_history <= gate_open;
    end
  end

  // ==========================================================================
  // Reference model
  // ==========================================================================

  typedef struct packed {
    logic [15:0] window_number;
    logic        layer_bit;
    logic [5:0]  local_wire;
    logic [15:0] td;
  } copy_t;

  copy_t       expected [4][4][$];
  int          fill [4][4];
  int          cycle;
  logic [15:0] window_history [$];
  int          expected_overflow;
  int          seen_overflow;
  int          delivered;
  int          errors;
  int          ticks [4];
  logic [15:0] engine_window [4];

  // A hit presented now was tagged by its calibration unit three cycles ago.
  function automatic logic [15:0] tag_window();
    return window_history[window_history.size() - 3];
  endfunction

  task automatic present(input int stream, input logic layer_bit, input logic [6:0] wire_index, input logic [15:0] td);
    logic [15:0] tag;
    tag                 = tag_window();
    in_valid[stream]    = 1'b1;
    in_layer[stream]    = {2'(stream), layer_bit};
    in_wire[stream]     = wire_index;
    in_time[stream]     = td;
    in_parity[stream]   = tag[0];
    for (int k = 0; k < 4; k++) begin
      int j;
      j = int'(wire_index) - 32 * k + 2;
      if (j >= 0 && j <= 35) begin
        if (fill[stream][k] < 4 || !hold[k]) begin
          expected[stream][k].push_back({tag, layer_bit, 6'(j), td});
          if (hold[k]) fill[stream][k]++;
        end else begin
          expected_overflow++;
        end
      end
    end
  endtask

  task automatic release_hold(input int engine);
    hold[engine] = 1'b0;
    for (int s = 0; s < 4; s++) fill[s][engine] = 0;
  endtask

  always @(posedge clk) begin
    window_history.push_back(window);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
      seen_overflow <= seen_overflow + int'(event_overflow);

      for (int k = 0; k < 4; k++) begin
        if (eng_hit_valid[k] && !gate_history[k]) begin
          $error("engine %0d got a transfer while its gate was shut", k);
          errors++;
        end
        if (eng_hit_valid[k] && eng_hit_tick[k]) begin
          ticks[k]++;
          engine_window[k] = engine_window[k] + 16'd1;
        end else if (eng_hit_valid[k]) begin
          int    stream;
          copy_t want;
          stream = int'(eng_hit_layer[k][2:1]);
          if (expected[stream][k].size() == 0) begin
            $error("engine %0d: unexpected hit from stream %0d wire %0d", k, stream, eng_hit_wire[k]);
            errors++;
          end else begin
            want = expected[stream][k].pop_front();
            if (want.window_number != engine_window[k] || want.layer_bit != eng_hit_layer[k][0]
                || want.local_wire != eng_hit_wire[k] || want.td != eng_hit_time[k]) begin
              $error("engine %0d stream %0d: window %0d layer %0d j %0d td %h, expected window %0d layer %0d j %0d td %h",
                     k, stream, engine_window[k], eng_hit_layer[k], eng_hit_wire[k], eng_hit_time[k],
                     want.window_number, {2'(stream), want.layer_bit}, want.local_wire, want.td);
              errors++;
            end
            delivered++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic check_overflow(input int expected_total);
    if (seen_overflow != expected_overflow || expected_overflow != expected_total) begin
      $error("overflow counted %0d, model %0d, expected %0d", seen_overflow, expected_overflow, expected_total);
      errors++;
    end
  endtask

  task automatic idle_cycles(input int count);
    in_valid = '0;
    repeat (count) @(negedge clk);
  endtask

  // Waits until the window phase, counted from the window change, is reached
  task automatic wait_phase(input int phase);
    logic [15:0] start;
    start = window;
    while (window == start) @(negedge clk);
    repeat (phase) @(negedge clk);
  endtask

  localparam int OVERLAP_WIRES [14] = '{0, 1, 2, 29, 30, 31, 32, 33, 63, 64, 65, 95, 96, 127};

  initial begin
    for (int k = 0; k < 4; k++) engine_window[k] = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    if (!intake_run) begin
      $error("intake not running after reset");
      errors++;
    end

    // Overlap wires on every stream and both layers of it
    foreach (OVERLAP_WIRES[w]) begin
      for (int s = 0; s < 4; s++) present(s, w[0], 7'(OVERLAP_WIRES[w]), 16'(1000 * w + s));
      @(negedge clk);
      idle_cycles(6);
    end
    idle_cycles(40);

    // Bursts on every stream across a window boundary: queued hits of the
    // old window must reach the engine before its tick.
    for (int round = 0; round < 6; round++) begin
      wait_phase(506 + round);
      for (int n = 0; n < 4; n++) begin
        for (int s = 0; s < 4; s++) present(s, n[0], 7'(32 * (round % 4) + 4 * n + s), 16'($urandom));
        @(negedge clk);
      end
      idle_cycles(40);
    end

    // A full FIFO drops, and a hit kept by one neighbour counts once
    wait_phase(100);
    block[2] = 1'b1;
    hold[2]  = 1'b1;
    repeat (3) @(negedge clk);
    for (int n = 0; n < 6; n++) begin
      present(0, 1'b0, 7'd70, 16'(n));
      @(negedge clk);
    end
    present(0, 1'b1, 7'd64, 16'h0bad);
    @(negedge clk);
    present(0, 1'b1, 7'd95, 16'h0bee);
    @(negedge clk);
    idle_cycles(10);
    block[2] = 1'b0;
    release_hold(2);
    idle_cycles(40);
    check_overflow(4);

    // An overlap hit refused by both of its engines counts twice
    block[2:1] = 2'b11;
    hold[2:1]  = 2'b11;
    repeat (3) @(negedge clk);
    for (int n = 0; n < 6; n++) begin
      present(1, 1'b0, 7'd64, 16'(100 + n));
      @(negedge clk);
    end
    idle_cycles(10);
    block[2:1] = 2'b00;
    release_hold(1);
    release_hold(2);
    idle_cycles(40);
    check_overflow(8);

    // An entry leaving in a cycle makes no room for a hit arriving in it
    block[2] = 1'b1;
    hold[2]  = 1'b1;
    repeat (3) @(negedge clk);
    for (int n = 0; n < 4; n++) begin
      present(3, 1'b1, 7'd80, 16'(200 + n));
      @(negedge clk);
    end
    idle_cycles(5);
    block[2] = 1'b0;
    @(negedge clk);
    present(3, 1'b1, 7'd81, 16'h0dead);
    if (!dut.pop[3][2]) begin
      $error("no entry leaves in the cycle of the refused hit");
      errors++;
    end
    @(negedge clk);
    release_hold(2);
    present(3, 1'b1, 7'd82, 16'h0f00);
    @(negedge clk);
    idle_cycles(40);
    check_overflow(9);

    // A hit into an idle engine leaves in the cycle after it is written
    wait_phase(200);
    if (engine_wake != 4'b0000) begin
      $error("engines awake before the latency check: %b", engine_wake);
      errors++;
    end
    present(2, 1'b0, 7'd45, 16'h1234);
    @(negedge clk);
    in_valid = '0;
    @(negedge clk);
    if (!eng_hit_valid[1] || eng_hit_tick[1]) begin
      $error("hit into an idle engine not passed on two cycles after it was presented");
      errors++;
    end
    idle_cycles(40);

    // The tick leaves three cycles after the window changes
    wait_phase(0);
    repeat (3) @(negedge clk);
    if (eng_hit_valid != 4'b0000) begin
      $error("engine transfer before the tick cycle: %b", eng_hit_valid);
      errors++;
    end
    @(negedge clk);
    if (eng_hit_valid != 4'b1111 || eng_hit_tick != 4'b1111) begin
      $error("ticks not passed four cycles after the window change: valid %b tick %b", eng_hit_valid, eng_hit_tick);
      errors++;
    end
    idle_cycles(40);

    // Random traffic over several windows
    for (int n = 0; n < 3000; n++) begin
      for (int s = 0; s < 4; s++) begin
        if ($urandom_range(0, 5) == 0) present(s, 1'($urandom), 7'($urandom_range(0, 127)), 16'($urandom));
        else in_valid[s] = 1'b0;
      end
      @(negedge clk);
    end
    idle_cycles(60);

    // Intake stops at once and restarts at the window after BIST
    run = 1'b0;
    repeat (2) @(negedge clk);
    if (intake_run) begin
      $error("intake still running with RUN clear");
      errors++;
    end
    run = 1'b1;
    wait_phase(10);
    bist_stop = 1'b1;
    repeat (2) @(negedge clk);
    if (intake_run) begin
      $error("intake running during BIST");
      errors++;
    end
    repeat (20) @(negedge clk);
    bist_stop = 1'b0;
    repeat (20) @(negedge clk);
    if (intake_run) begin
      $error("intake restarted before the window boundary");
      errors++;
    end
    wait_phase(2);
    if (!intake_run) begin
      $error("intake not restarted after the window boundary");
      errors++;
    end
    idle_cycles(20);

    // Wake terms: the tick span, and nothing else when idle
    wait_phase(40);
    if (engine_wake != 4'b0000 || !empty) begin
      $error("idle dispatcher still wakes engines: %b", engine_wake);
      errors++;
    end
    wait_phase(0);
    if (engine_wake != 4'b1111) begin
      $error("engines not woken around the tick");
      errors++;
    end

    // Every queued copy arrived, and each engine saw one tick a window
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        if (expected[s][k].size() != 0) begin
          $error("stream %0d engine %0d: %0d hits never arrived", s, k, expected[s][k].size());
          errors++;
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (ticks[k] != int'(window) && ticks[k] != int'(window) - 1) begin
        $error("engine %0d saw %0d ticks in %0d windows", k, ticks[k], window);
        errors++;
      end
    end

    $display("windows %0d delivered %0d overflow %0d", window, delivered, seen_overflow);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
