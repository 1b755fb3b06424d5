// ============================================================================
// tf_bist_status_tb.sv
// BIST status crossing from the register file to the TAP
// ============================================================================

`timescale 1ns/1ps

module tf_bist_status_tb;

  localparam real MAIN_PERIOD_NS = 6.25;
  localparam real TEST_PERIOD_NS = 40.0;

  // Rising edges of the two clocks are never closer than 0.3125 ns.
  localparam real MAIN_PHASE_NS  = 0.5;
  localparam real TEST_PHASE_NS  = 0.8125;

  // Each bit of the status has a wire delay of its own, done ahead of fail.
  //                                       busy done fail cleared engine flags
  localparam real WIRE_NS [8] = '{0: 2.0, 1: 0.3, 2: 5.5, 3: 4.0, 4: 1.0, 5: 2.5, 6: 3.5, 7: 6.0};

  // The start and the end of each BIST are placed 0 to OFFSETS - 1 clk_main
  // periods ahead of a capture. One poll moves the capture by 5 ns against
  // clk_main, so five captures in turn give the phases on a 1.25 ns grid.
  localparam int  OFFSETS        = 56;
  localparam int  PHASES         = 5;
  localparam int  KINDS          = 3;
  localparam int  TRIALS         = KINDS * OFFSETS * PHASES;
  localparam int  POLL_CYCLES    = 12;
  localparam real POLL_NS        = POLL_CYCLES * TEST_PERIOD_NS;

  // The TAP must show 0x01 or a result within 35 clk_main periods and 4
  // clk_test periods of STATUS.BIST_BUSY or STATUS.BIST_DONE, which the
  // register file sets at the clk_main edge after the controller's. The
  // plusarg +latency_main=N gives another count of clk_main periods.
  int  latency_main = 35;
  real latency_ns;

  // Each state is held at least this long before the next change
  localparam real HOLD_NS = 32 * MAIN_PERIOD_NS + 4 * TEST_PERIOD_NS + POLL_NS;

  logic clk_main   = 1'b0;
  logic clk_test   = 1'b0;
  logic rst_main_n = 1'b0;
  logic rst_test_n = 1'b0;

  initial begin
    #(MAIN_PHASE_NS);
    forever begin
      clk_main = 1'b1;
      #(MAIN_PERIOD_NS / 2.0);
      clk_main = 1'b0;
      #(MAIN_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #(TEST_PHASE_NS);
    forever begin
      clk_test = 1'b1;
      #(TEST_PERIOD_NS / 2.0);
      clk_test = 1'b0;
      #(TEST_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #20_000_000;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Register file and TAP
  // ==========================================================================

  logic       start_request = 1'b0;
  logic       bist_start;
  logic       bist_busy  = 1'b0;
  logic       bist_done  = 1'b0;
  logic       bist_fail  = 1'b0;
  logic       bist_stop  = 1'b0;
  logic       bist_en    = 1'b0;
  logic       bist_clear = 1'b0;
  logic [3:0] engine_bist_done = 4'h0;
  logic [3:0] engine_bist_fail = 4'h0;
  logic [7:0] status_source;
  logic [7:0] status_wire;

  logic       tap_tms = 1'b1;
  logic       tap_tdi = 1'b0;
  logic       tap_tdo;

  tf_regs #(
    .LINK_STAGES (4)
  ) u_regs (
    .clk                (clk_main),
    .rst_n              (rst_main_n),
    .reg_req            (1'b0),
    .reg_we             (1'b0),
    .reg_addr           (12'h000),
    .reg_wdata          (32'h0),
    .reg_ack            (),
    .reg_rdata          (),
    .cal_req            (),
    .cal_we             (),
    .cal_addr           (),
    .cal_wdata          (),
    .cal_ack            (4'h0),
    .cal_rdata          ('0),
    .par_we             (),
    .par_addr           (),
    .par_data           (),
    .sts_req            (),
    .sts_addr           (),
    .sts_ack            (4'h0),
    .sts_data           ('0),
    .gate_open          (4'h0),
    .engine_request     (),
    .run                (),
    .window             (16'h0),
    .event_seen         (4'h0),
    .event_masked       (4'h0),
    .event_conflict     (4'h0),
    .event_stopped      (4'h0),
    .event_overflow     (4'h0),
    .event_out          (1'b0),
    .event_duplicate    (1'b0),
    .event_dropped      (3'h0),
    .bist_start_request (start_request),
    .bist_start         (bist_start),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_stop          (bist_stop),
    .bist_en            (bist_en),
    .bist_clear         (bist_clear),
    .engine_busy        (4'h0),
    .engine_bist_done   (engine_bist_done),
    .engine_bist_fail   (engine_bist_fail),
    .bist_status        (status_source)
  );

  for (genvar b = 0; b < 8; b++) begin : g_wire
    always @(status_source[b])
      status_wire[b] <= #(WIRE_NS[b]) status_source[b];
  end

  tf_tap u_tap (
    .clk_test           (clk_test),
    .rst_test_n         (rst_test_n),
    .tap_tms            (tap_tms),
    .tap_tdi            (tap_tdi),
    .tap_tdo            (tap_tdo),
    .bist_start_request (),
    .bist_status        (status_wire)
  );

  // ==========================================================================
  // States the TAP may show
  // ==========================================================================

  // 0x00 from reset, then 0x01 and the result of each BIST in turn, each with
  // the time at which STATUS shows it
  logic [7:0] state_value [$];
  real        state_time  [$];

  function automatic void enter_state(input logic [7:0] value, input real at);
    state_value.push_back(value);
    state_time.push_back(at);
  endfunction

  initial enter_state(8'h00, 0.0);

  // ==========================================================================
  // Memory BIST controller
  // ==========================================================================

  // A start is taken as tf_mbist takes it. The trials below end each BIST.
  always @(posedge clk_main)
    if (rst_main_n && bist_start && !bist_busy) begin
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_stop <= 1'b1;
      enter_state(8'h01, $realtime + MAIN_PERIOD_NS);
    end

  task automatic wait_main_edge(input real at);
    while ($realtime < at - 0.01)
      @(posedge clk_main);
  endtask

  // Last rising edge of clk_main before a time
  function automatic real main_edge_before(input real at);
    return MAIN_PHASE_NS + $floor((at - MAIN_PHASE_NS) / MAIN_PERIOD_NS) * MAIN_PERIOD_NS;
  endfunction

  // Engine results, bist_en low, the clear pulse and the end, one edge apart
  // as in tf_mbist, with the end on the given edge. The engines drop their
  // results a round trip after bist_run falls.
  task automatic end_bist(input real end_edge, input logic fail, input logic [3:0] flags);
    wait_main_edge(end_edge - 6 * MAIN_PERIOD_NS);
    engine_bist_done <= 4'hF;
    engine_bist_fail <= flags;
    wait_main_edge(end_edge - 2 * MAIN_PERIOD_NS);
    bist_en <= 1'b0;
    wait_main_edge(end_edge - MAIN_PERIOD_NS);
    bist_clear <= 1'b1;
    wait_main_edge(end_edge);
    bist_clear <= 1'b0;
    bist_busy  <= 1'b0;
    bist_done  <= 1'b1;
    bist_fail  <= fail;
    bist_stop  <= 1'b0;
    enter_state({flags, 1'b1, fail, 1'b1, 1'b0}, $realtime + MAIN_PERIOD_NS);
    repeat (12) @(posedge clk_main);
    engine_bist_done <= 4'h0;
    engine_bist_fail <= 4'h0;
  endtask

  // ==========================================================================
  // BIST_STATUS polling
  // ==========================================================================

  real first_capture_ns = -1.0;

  function automatic real capture_time(input int index);
    return first_capture_ns + index * POLL_NS;
  endfunction

  // First capture at or after a time whose phase against clk_main is the given one
  function automatic int capture_after(input real earliest, input int phase);
    int index;
    index = int'($ceil((earliest - first_capture_ns) / POLL_NS));
    while (index % PHASES != phase)
      index++;
    return index;
  endfunction

  task automatic step(input logic tms, input logic tdi, output logic tdo);
    @(negedge clk_test);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge clk_test);
    tdo = tap_tdo;
  endtask

  // Reset to Run-Test/Idle, then load BIST_STATUS and stop in Select-DR-Scan
  task automatic select_status();
    logic tdo;
    repeat (5)
      step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    step(1'b1, 1'b0, tdo);
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++)
      step(i == 3, 4'b0101 >> i, tdo);
    step(1'b1, 1'b0, tdo);
    step(1'b1, 1'b0, tdo);
  endtask

  bit poll_hold   = 1'b0;
  bit poll_parked = 1'b0;

  // Capture-DR, Shift-DR x8, Exit1-DR, Update-DR, Select-DR-Scan and again.
  // poll_hold parks the loop between captures, and it starts afresh after.
  initial begin : poll
    logic       tdo;
    logic [7:0] value;
    real        captured_at;

    forever begin
      wait (rst_test_n === 1'b1 && !poll_hold);
      poll_parked = 1'b0;
      select_status();
      while (!poll_hold) begin
        step(1'b0, 1'b0, tdo);
        step(1'b0, 1'b0, tdo);
        captured_at = $realtime;
        if (first_capture_ns < 0.0)
          first_capture_ns = captured_at;
        for (int i = 0; i < 8; i++) begin
          step(i == 7, 1'b0, tdo);
          value[i] = tdo;
        end
        step(1'b1, 1'b0, tdo);
        check_capture(value, captured_at);
        step(1'b1, 1'b0, tdo);
      end
      poll_parked = 1'b1;
    end
  end

  // ==========================================================================
  // Capture checks
  // ==========================================================================

  int         captures;
  int         violations;
  int         passed_for_failing;
  int         late;
  int         seen_idle;
  int         seen_running;
  int         seen_pass;
  int         seen_fail;
  int         shown;
  int         newest;
  int         due;
  logic [7:0] last_result = 8'h00;
  real        longest_start_lag;
  real        longest_end_lag;

  // A capture must read a state that the source held, no older than the
  // latency allows and never older than an earlier capture.
  function automatic void check_capture(input logic [7:0] value, input real at);
    int    low;
    int    found;
    real   lag;
    bit    passed_failing;
    string allowed;

    captures++;
    while (newest + 1 < state_value.size() && state_time[newest + 1] < at) begin
      newest++;
      if (state_value[newest][1])
        last_result = state_value[newest];
    end
    while (due + 1 <= newest && state_time[due + 1] <= at - latency_ns)
      due++;
    low = shown > due ? shown : due;

    // a state from low on, else an older one that came too late
    found = -1;
    for (int j = low; j <= newest && found < 0; j++)
      if (state_value[j] === value)
        found = j;
    for (int j = low - 1; j >= shown && found < 0; j--)
      if (state_value[j] === value) begin
        found = j;
        late++;
      end

    if (found >= 0 && found < newest) begin
      lag = at - state_time[found + 1];
      if (state_value[found + 1] == 8'h01 && lag > longest_start_lag)
        longest_start_lag = lag;
      if (state_value[found + 1] != 8'h01 && lag > longest_end_lag)
        longest_end_lag = lag;
    end

    if (found >= low) begin
      shown = found;
      if (value == 8'h00)
        seen_idle++;
      else if (value == 8'h01)
        seen_running++;
      else if (value[2])
        seen_fail++;
      else
        seen_pass++;
      return;
    end

    // every "done, passed" for a failing BIST is reported, other faults up to 20
    violations++;
    passed_failing = value[1:0] === 2'b10 && value[2] === 1'b0 && last_result[2] === 1'b1;
    if (passed_failing)
      passed_for_failing++;
    allowed = "";
    for (int j = low; j <= newest; j++)
      allowed = {allowed, $sformatf(" %02h", state_value[j])};
    if (violations <= 20 || passed_failing)
      $error("capture at %0.3f ns read %02h, allowed:%s, STATUS changed %0.3f ns before%s",
             at, value, allowed, at - state_time[newest], passed_failing ? ", done and passed for a failing BIST" : "");
  endfunction

  // ==========================================================================
  // Trials
  // ==========================================================================

  // A pass, a March failure or engine failures
  task automatic run_trial(input int kind, input int offset, input int phase);
    logic       fail;
    logic [3:0] flags;
    int         index;
    real        target;

    fail  = kind != 0;
    flags = kind == 2 ? 4'($urandom_range(1, 15)) : 4'h0;

    index  = capture_after($realtime + HOLD_NS + offset * MAIN_PERIOD_NS, phase);
    target = capture_time(index) - offset * MAIN_PERIOD_NS;
    #(target - $realtime);
    start_request = 1'b1;
    wait (bist_busy === 1'b1);
    start_request = 1'b0;
    repeat (3) @(posedge clk_main);
    bist_en <= 1'b1;

    index  = capture_after($realtime + HOLD_NS + (offset + 8) * MAIN_PERIOD_NS, phase);
    target = capture_time(index) - offset * MAIN_PERIOD_NS;
    end_bist(main_edge_before(target), fail, flags);
  endtask

  // Trials after a reset, once the TAP polls again
  task automatic run_trials_after_reset();
    first_capture_ns = -1.0;
    wait (first_capture_ns >= 0.0);
    for (int trial = 0; trial < KINDS; trial++)
      run_trial(trial, 7 * trial, trial);
  endtask

  initial begin
    captures           = 0;
    violations         = 0;
    passed_for_failing = 0;
    late               = 0;
    seen_idle          = 0;
    seen_running       = 0;
    seen_pass          = 0;
    seen_fail          = 0;
    shown              = 0;
    newest             = 0;
    due                = 0;
    longest_start_lag  = 0.0;
    longest_end_lag    = 0.0;
    void'($value$plusargs("latency_main=%d", latency_main));
    latency_ns = latency_main * MAIN_PERIOD_NS + 4 * TEST_PERIOD_NS;

    #100.3;
    rst_test_n = 1'b1;
    #60.0;
    rst_main_n = 1'b1;
    wait (first_capture_ns >= 0.0);

    // sweep
    for (int trial = 0; trial < TRIALS; trial++)
      run_trial(trial % KINDS, (trial / KINDS) % OFFSETS, (trial / (KINDS * OFFSETS)) % PHASES);

    // rst_test_n while a result is shown
    #(HOLD_NS);
    poll_hold = 1'b1;
    wait (poll_parked);
    #(TEST_PERIOD_NS * 1.3);
    rst_test_n = 1'b0;
    #(TEST_PERIOD_NS * 4);
    rst_test_n = 1'b1;
    poll_hold = 1'b0;
    run_trials_after_reset();

    // rst_main_n while a result is shown
    #(HOLD_NS);
    rst_main_n       = 1'b0;
    bist_busy        = 1'b0;
    bist_done        = 1'b0;
    bist_fail        = 1'b0;
    bist_stop        = 1'b0;
    bist_en          = 1'b0;
    bist_clear       = 1'b0;
    engine_bist_done = 4'h0;
    engine_bist_fail = 4'h0;
    enter_state(8'h00, $realtime);
    #(MAIN_PERIOD_NS * 16);
    rst_main_n = 1'b1;
    #(HOLD_NS);
    run_trials_after_reset();

    #(HOLD_NS + POLL_NS);

    if (seen_idle == 0 || seen_running == 0 || seen_pass == 0 || seen_fail == 0) begin
      $error("captures of reset %0d, running %0d, passed %0d, failed %0d: a state was never seen",
             seen_idle, seen_running, seen_pass, seen_fail);
      violations++;
    end
    if (passed_for_failing != 0)
      $error("%0d captures read done, passed for a failing BIST", passed_for_failing);

    $display("trials %0d, captures %0d: reset %0d, running %0d, passed %0d, failed %0d",
             TRIALS + 2 * KINDS, captures, seen_idle, seen_running, seen_pass, seen_fail);
    $display("captures outside the contract %0d, of them late %0d, done and passed for a failing BIST %0d",
             violations, late, passed_for_failing);
    $display("longest lag behind STATUS %0.3f ns after a start, %0.3f ns after an end, bound %0.3f ns",
             longest_start_lag, longest_end_lag, latency_ns);
    if (violations == 0 && passed_for_failing == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
