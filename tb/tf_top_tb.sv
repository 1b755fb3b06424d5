// ============================================================================
// tf_top_tb.sv
// Self-checking top-level testbench of the track fitter
// ============================================================================

`timescale 1ns/1ps

module tf_top_tb;

  import tf_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and static pins
  // ==========================================================================

  real main_period_ns;
  real cfg_period_ns;
  real test_period_ns;
  real main_phase_ns;
  real cfg_phase_ns;
  real test_phase_ns;

  // Holding main_clock_on low stops clk_main low without moving its phase.
  // While test_clock_on is high clk_main repeats clk_test, as the design does
  // in test mode, so that the bench keeps its cycle count.
  bit   main_clock_on = 1'b1;
  bit   test_clock_on = 1'b0;
  logic main_generated = 1'b0;

  logic clk_main   = 1'b0;
  logic clk_cfg    = 1'b0;
  logic clk_test   = 1'b0;
  logic rst_main_n = 1'b1;
  logic rst_cfg_n  = 1'b1;
  logic rst_test_n = 1'b1;

  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [19:0] scan_in   = '0;
  logic [19:0] scan_out;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        hit_valid_0 = 1'b0;
  logic        hit_valid_1 = 1'b0;
  logic        hit_valid_2 = 1'b0;
  logic        hit_valid_3 = 1'b0;
  logic [31:0] hit_data_0  = '0;
  logic [31:0] hit_data_1  = '0;
  logic [31:0] hit_data_2  = '0;
  logic [31:0] hit_data_3  = '0;

  logic        seg_valid;
  logic [63:0] seg_data;
  logic        seg_ready = 1'b0;

  logic        cfg_req   = 1'b0;
  logic        cfg_we    = 1'b0;
  logic [11:0] cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;

  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;

  tf_top dut (
    .clk_main    (clk_main),
    .rst_main_n  (rst_main_n),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .clk_test    (clk_test),
    .rst_test_n  (rst_test_n),
    .hit_valid_0 (hit_valid_0),
    .hit_data_0  (hit_data_0),
    .hit_valid_1 (hit_valid_1),
    .hit_data_1  (hit_data_1),
    .hit_valid_2 (hit_valid_2),
    .hit_data_2  (hit_data_2),
    .hit_valid_3 (hit_valid_3),
    .hit_data_3  (hit_data_3),
    .seg_valid   (seg_valid),
    .seg_data    (seg_data),
    .seg_ready   (seg_ready),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .cfg_ack     (cfg_ack),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run selection and results
  // ==========================================================================

  string       test_name;
  int          seed;
  logic [31:0] random_state;
  int          errors;
  int          checks;
  bit          finished;

  function automatic logic [31:0] random_word();
    return next_random(random_state);
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 80)
      $display("[%0t] ERROR %s", $time, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  function automatic void check_value(input logic [31:0] got, input logic [31:0] expected,
                                      input string what);
    checks++;
    if (got !== expected)
      fail($sformatf("%s: read %h, expected %h", what, got, expected));
  endfunction

  task automatic finish_bench();
    finished = 1'b1;
    if (errors == 0 && checks > 0) begin
      $display("checks passed: %0d", checks);
      $display("BENCH PASS");
    end else begin
      $display("checks: %0d, errors: %0d", checks, errors);
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Stimulus and expected results
  // ==========================================================================

  logic [63:0] hit_mem   [MAX_HITS];
  logic [47:0] write_mem [MAX_WRITES];
  logic [67:0] seg_mem   [MAX_SEGS];
  logic [47:0] count_mem [MAX_COUNTS];

  int hit_first   [16];
  int hit_last    [16];
  int write_first [16];
  int write_last  [16];
  int seg_first   [16];
  int seg_last    [16];
  int count_first [16];
  int count_last  [16];

  task automatic load_cases();
    string folder;
    folder = {"tests/cases/", test_name, "/"};

    for (int i = 0; i < MAX_HITS; i++)
      hit_mem[i] = '1;
    for (int i = 0; i < MAX_WRITES; i++)
      write_mem[i] = '1;
    for (int i = 0; i < MAX_SEGS; i++)
      seg_mem[i] = '1;
    for (int i = 0; i < MAX_COUNTS; i++)
      count_mem[i] = '1;

    $readmemh({folder, "hits.mem"}, hit_mem);
    $readmemh({folder, "writes.mem"}, write_mem);
    $readmemh({folder, "segs.mem"}, seg_mem);
    $readmemh({folder, "counts.mem"}, count_mem);

    for (int p = 0; p < 16; p++) begin
      hit_first[p]   = 0;
      hit_last[p]    = -1;
      write_first[p] = 0;
      write_last[p]  = -1;
      seg_first[p]   = 0;
      seg_last[p]    = -1;
      count_first[p] = 0;
      count_last[p]  = -1;
    end

    // Each file ends with a line of all ones, and its records are grouped by phase.
    for (int i = MAX_HITS - 1; i >= 0; i--)
      if (hit_mem[i][63:60] != PHASE_END) begin
        hit_first[hit_mem[i][63:60]] = i;
        if (hit_last[hit_mem[i][63:60]] < 0)
          hit_last[hit_mem[i][63:60]] = i;
      end
    for (int i = MAX_WRITES - 1; i >= 0; i--)
      if (write_mem[i][47:44] != PHASE_END) begin
        write_first[write_mem[i][47:44]] = i;
        if (write_last[write_mem[i][47:44]] < 0)
          write_last[write_mem[i][47:44]] = i;
      end
    for (int i = MAX_SEGS - 1; i >= 0; i--)
      if (seg_mem[i][67:64] != PHASE_END) begin
        seg_first[seg_mem[i][67:64]] = i;
        if (seg_last[seg_mem[i][67:64]] < 0)
          seg_last[seg_mem[i][67:64]] = i;
      end
    for (int i = MAX_COUNTS - 1; i >= 0; i--)
      if (count_mem[i][47:44] != PHASE_END) begin
        count_first[count_mem[i][47:44]] = i;
        if (count_last[count_mem[i][47:44]] < 0)
          count_last[count_mem[i][47:44]] = i;
      end

    if (hit_mem[0] === '1 && write_mem[0] === '1 && test_name != "idle")
      fail($sformatf("no stimulus found in %s", folder));
  endtask

  // ==========================================================================
  // Main-clock cycle count
  // ==========================================================================

  // Pin cycle of the next rising edge of clk_main, counted from the first edge with rst_main_n high
  longint main_count;

  always @(posedge clk_main or negedge rst_main_n)
    if (!rst_main_n)
      main_count <= 0;
    else
      main_count <= main_count + 1;

  function automatic int current_window();
    return pin_window(main_count);
  endfunction

  function automatic int window_phase();
    if (main_count < WINDOW_OFFSET)
      return -1;
    return int'((main_count - WINDOW_OFFSET) % WINDOW_CYCLES);
  endfunction

  task automatic wait_main_cycles(input int cycles);
    repeat (cycles) @(posedge clk_main);
  endtask

  task automatic wait_until_cycle(input longint cycle);
    while (main_count < cycle)
      @(posedge clk_main);
  endtask

  // Wait until the window has reached a phase between low and high cycles.
  task automatic wait_window_phase(input int low, input int high);
    @(posedge clk_main);
    while (window_phase() < low || window_phase() > high)
      @(posedge clk_main);
  endtask

  // ==========================================================================
  // Hit streams
  // ==========================================================================

  bit          player_on;
  int          player_index;
  int          player_end;
  int          player_shift;
  longint      player_cycle_shift;

  bit          noise_on;
  bit          probe_on;
  int          probe_spacing;
  int          probe_gap;
  int          probe_stream;
  int          probe_words;
  logic [31:0] probe_word [64];
  int          probe_next;
  int          probe_sent;

  longint      hits_sent [4];
  logic [31:0] noise_state;

  always @(negedge clk_main) begin
    logic [3:0]  valid;
    logic [31:0] data [4];
    longint      cycle;
    int          stream;

    for (int s = 0; s < 4; s++) begin
      valid[s] = 1'b0;
      data[s]  = next_random(noise_state);
    end

    // Noise is only driven while rst_main_n is asserted or on words that are never written.
    if (noise_on)
      for (int s = 0; s < 4; s++)
        valid[s] = 1'b1;

    if (player_on && rst_main_n === 1'b1) begin
      while (player_on && player_index <= player_end) begin
        cycle = longint'(hit_mem[player_index][59:40]) + player_cycle_shift;
        if (cycle > main_count)
          break;
        stream = int'(hit_mem[player_index][39:36]);
        if (cycle < main_count)
          fail($sformatf("hit %0d for cycle %0d was due before cycle %0d", player_index, cycle, main_count));
        else if (valid[stream])
          fail($sformatf("two hits on stream %0d in cycle %0d", stream, cycle));
        else begin
          valid[stream] = 1'b1;
          data[stream]  = shift_hit_word(hit_mem[player_index][31:0], player_shift);
        end
        player_index++;
      end
      if (player_index > player_end)
        player_on = 1'b0;
    end

    // A probe hit every probe_spacing cycles
    if (probe_on && rst_main_n === 1'b1) begin
      if (probe_gap > 0)
        probe_gap--;
      else begin
        if (valid[probe_stream])
          fail($sformatf("probe and stimulus meet on stream %0d", probe_stream));
        valid[probe_stream] = 1'b1;
        data[probe_stream]  = probe_word[probe_next];
        probe_next = (probe_next + 1) % probe_words;
        probe_sent++;
        probe_gap = probe_spacing - 1;
      end
    end

    if (rst_main_n === 1'b1 && main_count >= WINDOW_OFFSET)
      for (int s = 0; s < 4; s++)
        if (valid[s])
          hits_sent[s]++;

    hit_valid_0 = valid[0];
    hit_valid_1 = valid[1];
    hit_valid_2 = valid[2];
    hit_valid_3 = valid[3];
    hit_data_0  = data[0];
    hit_data_1  = data[1];
    hit_data_2  = data[2];
    hit_data_3  = data[3];
  end

  task automatic wait_player_done();
    while (player_on)
      @(posedge clk_main);
  endtask

  // ==========================================================================
  // Segment link
  // ==========================================================================

  bit          ready_random;
  int          ready_percent;
  bit          ready_stall;
  logic [31:0] ready_state;

  always @(posedge clk_main) begin
    if (ready_stall)
      seg_ready <= 1'b0;
    else if (ready_random)
      seg_ready <= (next_random(ready_state) % 100) < 32'(ready_percent);
    else
      seg_ready <= 1'b1;
  end

  bit          monitor_on;
  int          seg_index;
  int          seg_end;
  int          seg_shift;
  logic [63:0] skip_windows;
  int          segments_checked;
  int          segments_unchecked;
  longint      link_transfers;
  bit          link_pending;
  logic [63:0] link_pending_data;
  bit          link_held;
  logic [63:0] link_held_data;

  int segment_errors;

  function automatic void segment_fail(input string message);
    segment_errors++;
    if (segment_errors <= 16)
      fail(message);
    else
      errors++;
  endfunction

  // A segment of a later window than expected means the expected ones before it are missing.
  function automatic void receive_segment(input logic [63:0] word);
    logic [63:0] expected;
    logic [5:0]  ahead;
    link_transfers++;
    if (!monitor_on || skip_windows[word[5:0]]) begin
      segments_unchecked++;
      return;
    end
    checks++;
    if (seg_index > seg_end) begin
      segment_fail($sformatf("unexpected segment %h (%s)", word, segment_text(word)));
      return;
    end
    expected = shift_segment(seg_mem[seg_index][63:0], seg_shift);
    ahead    = word[5:0] - expected[5:0];
    while (ahead != 0 && ahead < 6'd32 && seg_index <= seg_end) begin
      segment_fail($sformatf("missing segment %h (%s)", expected, segment_text(expected)));
      seg_index++;
      expected = shift_segment(seg_mem[seg_index][63:0], seg_shift);
      ahead    = word[5:0] - expected[5:0];
    end
    if (seg_index > seg_end || ahead != 0) begin
      segment_fail($sformatf("unexpected segment %h (%s)", word, segment_text(word)));
      return;
    end
    if (word !== expected)
      segment_fail($sformatf("segment %0d: got %h (%s), expected %h (%s)",
                             seg_index - seg_first[seg_mem[seg_index][67:64]],
                             word, segment_text(word), expected, segment_text(expected)));
    seg_index++;
    segments_checked++;
  endfunction

  // Sample in mid-cycle and take the transfer at the next edge unless a reset comes first.
  always @(negedge clk_main) begin
    if (rst_main_n !== 1'b1) begin
      if (seg_valid !== 1'b0)
        fail("seg_valid not low while rst_main_n is asserted");
      link_pending = 1'b0;
      link_held    = 1'b0;
    end else begin
      if ($isunknown(seg_valid) || (seg_valid === 1'b1 && $isunknown(seg_data)))
        fail("seg_valid or seg_data unknown");
      if (link_held && (seg_valid !== 1'b1 || seg_data !== link_held_data))
        fail($sformatf("held segment %h changed or withdrawn before seg_ready", link_held_data));
      link_pending      = seg_valid === 1'b1 && seg_ready === 1'b1;
      link_pending_data = seg_data;
      link_held         = seg_valid === 1'b1 && seg_ready !== 1'b1;
      link_held_data    = seg_data;
    end
  end

  always @(posedge clk_main)
    if (link_pending && rst_main_n === 1'b1) begin
      link_pending = 1'b0;
      receive_segment(link_pending_data);
    end

  // ==========================================================================
  // Register port
  // ==========================================================================

  localparam int CFG_TIMEOUT = 400;

  bit cfg_ack_seen;

  // done is 0 when rst_cfg_n cuts the access short, and the host then repeats it.
  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int waited;
    done  = 1'b0;
    rdata = 'x;
    @(negedge clk_cfg);
    if (rst_cfg_n !== 1'b1)
      return;
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = wdata;
    cfg_req   = 1'b1;
    waited    = 0;
    forever begin
      @(negedge clk_cfg);
      if (rst_cfg_n !== 1'b1) begin
        cfg_req = 1'b0;
        return;
      end
      if (cfg_ack === 1'b1)
        break;
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("no cfg_ack for %s of %h within %0d cycles", write ? "write" : "read", address, CFG_TIMEOUT));
        cfg_req = 1'b0;
        return;
      end
    end
    rdata = cfg_rdata;
    done  = 1'b1;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    cfg_access(1'b0, address, '0, data, done);
    if (!done)
      fail($sformatf("read of %h cut short", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    cfg_access(1'b1, address, data, unused, done);
    if (!done)
      fail($sformatf("write of %h cut short", address));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data);
    checks++;
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s at %h: read %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  task automatic read_engine_long(input int engine, input int low_word, output logic [31:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(engine_address(engine, low_word), low);
    reg_read(engine_address(engine, low_word + 1), high);
    value = {high[15:0], low[15:0]};
  endtask

  // Acknowledge rules, sampled in mid-cycle
  bit cfg_ack_last;

  always @(negedge clk_cfg) begin
    if (rst_cfg_n !== 1'b1) begin
      if (cfg_ack !== 1'b0)
        fail("cfg_ack not low while rst_cfg_n is asserted");
      cfg_ack_last = 1'b0;
    end else begin
      if ($isunknown(cfg_ack))
        fail("cfg_ack unknown");
      if (cfg_ack === 1'b1 && cfg_req !== 1'b1)
        fail("cfg_ack without a request");
      if (cfg_ack === 1'b1 && cfg_ack_last)
        fail("cfg_ack high for more than one cycle");
      cfg_ack_last = cfg_ack === 1'b1;
    end
  end

  // ==========================================================================
  // Test access port
  // ==========================================================================

  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge clk_test);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge clk_test);
    tdo = tap_tdo;
  endtask

  // Five cycles with TMS high reach Test-Logic-Reset from any state, then go to Run-Test/Idle.
  task automatic tap_reset();
    logic tdo;
    repeat (5)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_idle(input int cycles);
    logic tdo;
    repeat (cycles)
      tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle through Shift-xR and back to Run-Test/Idle
  task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in,
                           output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, {60'b0, code}, captured);
    check(captured[1:0] === 2'b01, $sformatf("instruction capture %b, expected xx01", captured[3:0]));
  endtask

  task automatic tap_read_idcode(input string when);
    logic [63:0] value;
    tap_shift(1'b0, 32, 64'h0, value);
    check_value(value[31:0], IDCODE_VALUE, {"IDCODE ", when});
  endtask

  task automatic tap_bist_status(output logic [7:0] status);
    logic [63:0] value;
    tap_instruction(IR_BIST_STATUS);
    tap_shift(1'b0, 8, 64'h0, value);
    status = value[7:0];
  endtask

  task automatic tap_bist_level(input bit level);
    logic [63:0] value;
    tap_instruction(IR_BIST_START);
    tap_shift(1'b0, 1, {63'b0, level}, value);
  endtask

  task automatic tap_bist_start();
    tap_bist_level(1'b1);
  endtask

  // The bypass register captures 0 and delays TDI by one cycle.
  task automatic tap_check_bypass(input logic [3:0] code);
    logic [63:0] value;
    logic [15:0] pattern;
    pattern = 16'hB38D;
    tap_instruction(code);
    tap_shift(1'b0, 17, {47'b0, pattern, 1'b0}, value);
    check(value[0] === 1'b0, $sformatf("bypass under %b captured %b", code, value[0]));
    check(value[16:1] === {pattern[14:0], 1'b0}, $sformatf("bypass under %b shifted %h", code, value[16:1]));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A time at least 60 ps away from every clock edge
  function automatic real clear_of_edges(input real at);
    real times [3];
    real phases [3];
    real half;
    real offset;
    bit  moved;
    times[0]  = main_period_ns / 2.0;
    times[1]  = cfg_period_ns / 2.0;
    times[2]  = test_period_ns / 2.0;
    phases[0] = main_phase_ns;
    phases[1] = cfg_phase_ns;
    phases[2] = test_phase_ns;
    for (int attempt = 0; attempt < 20; attempt++) begin
      moved = 1'b0;
      for (int c = 0; c < 3; c++) begin
        half   = times[c];
        offset = at - phases[c];
        offset = offset - half * $floor(offset / half);
        if (offset < 0.06 || half - offset < 0.06) begin
          at    = at + 0.15;
          moved = 1'b1;
        end
      end
      if (!moved)
        break;
    end
    return at;
  endfunction

  task automatic wait_until_time(input real at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  // Assert the chosen resets together and release each after its minimum length.
  task automatic pulse_resets(input bit main, input bit cfg, input bit test, output real release_at);
    real start;
    real main_end;
    real cfg_end;
    real test_end;
    start = clear_of_edges($realtime + 0.01);
    wait_until_time(start);
    if (main)
      rst_main_n = 1'b0;
    if (cfg)
      rst_cfg_n = 1'b0;
    if (test)
      rst_test_n = 1'b0;
    main_end   = clear_of_edges(start + MAIN_RESET_NS);
    cfg_end    = clear_of_edges(start + CFG_RESET_NS);
    test_end   = clear_of_edges(start + TEST_RESET_NS);
    release_at = start;
    fork
      if (main) begin
        wait_until_time(main_end - main_period_ns);
        noise_on = 1'b0;
        wait_until_time(main_end);
        rst_main_n = 1'b1;
      end
      if (cfg) begin
        wait_until_time(cfg_end);
        rst_cfg_n = 1'b1;
      end
      if (test) begin
        wait_until_time(test_end);
        rst_test_n = 1'b1;
      end
    join
    if (main)
      release_at = main_end;
    if (cfg && cfg_end > release_at)
      release_at = cfg_end;
    if (test && test_end > release_at)
      release_at = test_end;
  endtask

  task automatic clear_link_state();
    link_transfers = 0;
    for (int s = 0; s < 4; s++)
      hits_sent[s] = 0;
  endtask

  task automatic power_on();
    // The resets fall once after power-up, ahead of the first clock edge,
    // because a simulator clears a register on the edge of its reset and
    // not on its level, and a start state with a synchronizer at one would
    // otherwise stand released.
    if ($realtime == 0.0)
      #0.2;
    rst_main_n = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_test_n = 1'b0;
    #(clear_of_edges(180.0) - $realtime);
    rst_test_n = 1'b1;
    #(clear_of_edges(205.0) - $realtime);
    rst_cfg_n = 1'b1;
    #(clear_of_edges(240.0) - $realtime);
    clear_link_state();
    rst_main_n = 1'b1;
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  int     phase_shift [16];
  int     phase_last_window [16];
  longint phase_base [MAX_COUNTS];

  task automatic phase_writes(input int phase);
    for (int i = write_first[phase]; i <= write_last[phase]; i++)
      reg_write(write_mem[i][43:32], write_mem[i][31:0]);
  endtask

  // Start the hits of a phase at least lead windows after the current one.
  task automatic phase_start(input int phase, input int lead);
    int first_window;
    int target;
    if (hit_last[phase] < hit_first[phase]) begin
      fail($sformatf("phase %0d has no hits", phase));
      return;
    end
    @(negedge clk_main);
    first_window = pin_window(longint'(hit_mem[hit_first[phase]][59:40]));
    target       = current_window() + lead;
    if (target < 0)
      target = 0;
    phase_shift[phase]       = target - first_window;
    phase_last_window[phase] = pin_window(longint'(hit_mem[hit_last[phase]][59:40])) + phase_shift[phase];

    seg_index    = seg_first[phase];
    seg_end      = seg_last[phase];
    seg_shift    = phase_shift[phase];
    monitor_on   = 1'b1;

    player_index       = hit_first[phase];
    player_end         = hit_last[phase];
    player_shift       = phase_shift[phase];
    player_cycle_shift = longint'(phase_shift[phase]) * WINDOW_CYCLES;
    player_on          = 1'b1;
    $display("[%0t] phase %0d: %0d hits from window %0d to %0d, %0d segments expected", $time, phase,
             hit_last[phase] - hit_first[phase] + 1, target, phase_last_window[phase],
             seg_last[phase] - seg_first[phase] + 1);
  endtask

  // Wait until the last window of the phase has been fitted and sent, then check that nothing is missing.
  // The window after the last one can hold copies of its hits, so its fit is awaited too.
  task automatic phase_wait(input int phase);
    longint settle;
    longint limit;
    wait_player_done();
    settle = window_start(phase_last_window[phase] + 3) + 200;
    limit  = window_start(phase_last_window[phase] + 4) + 200;
    while (main_count < settle || (seg_index <= seg_end && main_count < limit))
      @(posedge clk_main);
    checks++;
    if (seg_index <= seg_end)
      fail($sformatf("phase %0d: %0d of %0d segments missing", phase, seg_end - seg_index + 1,
                     seg_last[phase] - seg_first[phase] + 1));
    $display("[%0t] phase %0d: %0d segments compared", $time, phase, seg_index - seg_first[phase]);
  endtask

  function automatic bit long_counter(input logic [11:0] address);
    return address >= REG_ENGINE && address < 12'h100 && address[4:0] == ENG_UPDATES_LO;
  endfunction

  task automatic read_counter(input logic [11:0] address, output logic [31:0] value);
    if (long_counter(address))
      read_engine_long(int'((address - REG_ENGINE) / 32), ENG_UPDATES_LO, value);
    else
      reg_read(address, value);
  endtask

  task automatic phase_baseline(input int phase);
    logic [31:0] value;
    for (int i = count_first[phase]; i <= count_last[phase]; i++) begin
      read_counter(count_mem[i][43:32], value);
      phase_base[i] = value;
    end
  endtask

  task automatic phase_baseline_zero(input int phase);
    for (int i = count_first[phase]; i <= count_last[phase]; i++)
      phase_base[i] = 0;
  endtask

  task automatic phase_counters(input int phase);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] delta;
    logic [31:0] expected;
    for (int i = count_first[phase]; i <= count_last[phase]; i++) begin
      address  = count_mem[i][43:32];
      expected = count_mem[i][31:0];
      read_counter(address, value);
      delta = value - 32'(phase_base[i]);
      if (address >= REG_ENGINE && !long_counter(address)) begin
        delta    = {16'h0, delta[15:0]};
        expected = {16'h0, expected[15:0]};
      end
      check_value(delta, expected, $sformatf("phase %0d counter %h", phase, address));
    end
  endtask

  task automatic check_slots_free(input string when);
    for (int k = 0; k < 4; k++)
      expect_reg(engine_address(k, ENG_SLOTS_FREE), SLOTS, 32'hFFFF, $sformatf("engine %0d SLOTS_FREE %s", k, when));
  endtask

  task automatic check_link_count();
    logic [31:0] value;
    reg_read(REG_SEG_OUT, value);
    check_value(value, 32'(link_transfers), "SEG_OUT against link transfers");
  endtask

  task automatic check_hits_in(input string when);
    for (int s = 0; s < 4; s++)
      expect_reg(REG_HITS_IN + 12'(s), 32'(hits_sent[s]), '1, $sformatf("HITS_IN[%0d] %s", s, when));
  endtask

  // Engine window counts taken in mid-window must agree.
  task automatic check_engine_windows(input string when);
    logic [31:0] top_window;
    logic [31:0] count [4];
    wait_window_phase(40, 200);
    reg_read(REG_WINDOW, top_window);
    for (int k = 0; k < 4; k++)
      reg_read(engine_address(k, ENG_WINDOW), count[k]);
    for (int k = 1; k < 4; k++)
      check_value(count[k] & 32'hFFFF, count[0] & 32'hFFFF, $sformatf("engine %0d WINDOW against engine 0 %s", k, when));
    check(count[0][15:0] != 0, $sformatf("engines fitted no window %s", when));
    check((top_window[15:0] - count[0][15:0]) <= 16'd1,
          $sformatf("engine WINDOW %0d against top WINDOW %0d %s", count[0][15:0], top_window[15:0], when));
    $display("[%0t] window %0d, engines fitted %0d %0d %0d %0d", $time, top_window[15:0],
             count[0][15:0], count[1][15:0], count[2][15:0], count[3][15:0]);
  endtask

  // ==========================================================================
  // Probe hits
  // ==========================================================================

  // Probe words come from the calibration writes of a phase on one stream.
  task automatic probe_setup(input int phase, input int stream, input bit interior_only);
    logic [11:0] address;
    int          wire_address;
    probe_words  = 0;
    probe_next   = 0;
    probe_stream = stream;
    for (int i = write_first[phase]; i <= write_last[phase] && probe_words < 64; i++) begin
      address = write_mem[i][43:32];
      if (address >= REG_CALIB && int'((address - REG_CALIB) / 256) == stream && !write_mem[i][31]) begin
        wire_address = int'(address[7:0]);
        if (!interior_only || interior_wire(wire_address % 128)) begin
          probe_word[probe_words] = {4'h0, 20'(100 + 7 * probe_words), 8'(wire_address)};
          probe_words++;
        end
      end
    end
    if (probe_words == 0)
      fail($sformatf("no calibrated wire on stream %0d for probe hits", stream));
  endtask

  // Probe words on wires of one stream that a phase leaves unwritten
  task automatic probe_setup_unwritten(input int phase, input int stream);
    logic [11:0] address;
    bit          written [256];
    for (int a = 0; a < 256; a++)
      written[a] = 1'b0;
    for (int i = write_first[phase]; i <= write_last[phase]; i++) begin
      address = write_mem[i][43:32];
      if (address >= REG_CALIB && int'((address - REG_CALIB) / 256) == stream)
        written[address[7:0]] = 1'b1;
    end
    probe_words  = 0;
    probe_next   = 0;
    probe_stream = stream;
    for (int a = 0; a < 256 && probe_words < 8; a++)
      if (!written[a]) begin
        probe_word[probe_words] = {4'h0, 20'(200 + 11 * probe_words), 8'(a)};
        probe_words++;
      end
    if (probe_words == 0)
      fail($sformatf("no unwritten wire on stream %0d for probe hits", stream));
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  localparam int BIST_POLLS = 2000;

  task automatic wait_bist_register(output logic [31:0] status);
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_BIST_BUSY] === 1'b0 && status[STATUS_BIST_DONE] === 1'b1)
        break;
      polls++;
      if (polls > BIST_POLLS) begin
        fail($sformatf("BIST not done after %0d polls, STATUS %h", BIST_POLLS, status));
        break;
      end
    end
  endtask

  task automatic check_bist_result(input logic [31:0] status, input string how);
    check(status[STATUS_BIST_FAIL] === 1'b0, $sformatf("BIST %s failed, STATUS %h", how, status));
    check(status[STATUS_CLEARED] === 1'b1, $sformatf("CLEARED not set after BIST %s, STATUS %h", how, status));
    check(status[11:8] === 4'h0, $sformatf("engine BIST failure after BIST %s, STATUS %h", how, status));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // Four whole windows of the steady part, starting two windows after the
  // first window with hits, give the power window of the full load.
  localparam int POWER_FROM_WINDOWS = 2;
  localparam int POWER_WINDOWS      = 4;

  task automatic report_power_window();
    longint first_window;
    longint from_cycle;
    longint to_cycle;
    real    from_ns;

    @(posedge clk_main);
    while (!((hit_valid_0 | hit_valid_1 | hit_valid_2 | hit_valid_3) === 1'b1
             && rst_main_n === 1'b1 && main_count >= WINDOW_OFFSET))
      @(posedge clk_main);
    first_window = (main_count - WINDOW_OFFSET) / WINDOW_CYCLES;
    from_cycle   = (first_window + POWER_FROM_WINDOWS) * WINDOW_CYCLES + WINDOW_OFFSET;
    to_cycle     = from_cycle + longint'(POWER_WINDOWS) * WINDOW_CYCLES;

    while (main_count < from_cycle)
      @(posedge clk_main);
    from_ns = $realtime;
    while (main_count < to_cycle)
      @(posedge clk_main);
    $display("FIGURE power_from_ns %0.3f", from_ns);
    $display("FIGURE power_to_ns %0.3f", $realtime);
  endtask

  task automatic run_workload();
    logic [31:0] value;
    longint      lane_cycles;
    longint      updates;
    longint      dropped;
    longint      late;
    longint      start_cycle;

    power_on();
    fork
      report_power_window();
    join_none
    phase_writes(0);
    start_cycle = main_count;
    phase_start(0, 1);
    phase_wait(0);
    phase_baseline_zero(0);
    phase_counters(0);

    lane_cycles = 0;
    updates     = 0;
    dropped     = 0;
    late        = 0;
    for (int k = 0; k < 4; k++) begin
      read_engine_long(k, ENG_LANE_CYC_LO, value);
      lane_cycles += value;
      read_engine_long(k, ENG_UPDATES_LO, value);
      updates += value;
      reg_read(engine_address(k, ENG_HITS_REPEATED), value);
      dropped += value[15:0];
      reg_read(engine_address(k, ENG_WINDOWS_LATE), value);
      late += value[15:0];
    end
    for (int n = 0; n < 4; n++) begin
      reg_read(REG_HITS_MASKED + 12'(n), value);
      dropped += value;
    end

    check(updates > 0, "no updates counted in the workload");
    if (updates > 0)
      $display("FIGURE lane_update_interval %0.3f", real'(lane_cycles) / real'(updates));
    $display("FIGURE hits_dropped %0d", dropped);
    $display("FIGURE windows_late %0d", late);
    $display("FIGURE cycles %0d", main_count - start_cycle);

    check_slots_free("after the workload");
    check_hits_in("after the workload");
    check_link_count();
  endtask

  // ==========================================================================
  // Run: idle
  // ==========================================================================

  // March C- makes ten accesses to each of 256 words, one access a cycle at most.
  // With idle engines the entry and exit take a few cycles, covered by BIST_SLACK.
  localparam int MARCH_CYCLES = 10 * 256;
  localparam int ENGINE_WAIT  = 4096;
  localparam int BIST_SLACK   = 256;

  // Start BIST from CONTROL and bound its length from both sides. The register
  // port cannot time the start or the end, so the longest possible span is held
  // against the March and the shortest against the engines' time-out.
  task automatic timed_bist(output logic [31:0] status);
    real first_request;
    real started_by;
    real busy_seen;
    real done_by;
    real longest;
    real shortest;
    int  polls;

    first_request = $realtime;
    reg_write(REG_CONTROL, 32'h3);
    started_by = $realtime;
    busy_seen  = started_by;
    polls      = 0;
    forever begin
      done_by = $realtime;
      reg_read(REG_STATUS, status);
      if (status[STATUS_BIST_BUSY] === 1'b0 && status[STATUS_BIST_DONE] === 1'b1)
        break;
      busy_seen = done_by;
      polls++;
      if (polls > BIST_POLLS) begin
        fail($sformatf("BIST not done after %0d polls, STATUS %h", BIST_POLLS, status));
        break;
      end
    end
    done_by  = $realtime;
    longest  = (done_by - first_request) / main_period_ns;
    shortest = (busy_seen - started_by) / main_period_ns;
    $display("[%0t] BIST took between %0.0f and %0.0f main cycles", $time, shortest, longest);
    check(longest >= real'(MARCH_CYCLES),
          $sformatf("BIST done within %0.0f main cycles, shorter than March C- on 256 words", longest));
    check(shortest <= real'(MARCH_CYCLES + ENGINE_WAIT + BIST_SLACK),
          $sformatf("BIST busy for at least %0.0f main cycles", shortest));
  endtask

  task automatic run_idle();
    logic [31:0] status;

    power_on();
    wait_until_cycle(window_start(5));
    check_engine_windows("with no hits");
    for (int k = 0; k < 4; k++) begin
      expect_reg(engine_address(k, ENG_STATE), 32'h0, 32'h1, $sformatf("engine %0d busy while idle", k));
      expect_reg(engine_address(k, ENG_UPDATES_LO), 32'h0, 32'hFFFF, $sformatf("engine %0d UPDATES_LO", k));
      expect_reg(engine_address(k, ENG_CANDIDATES), 32'h0, 32'hFFFF, $sformatf("engine %0d CANDIDATES", k));
      expect_reg(engine_address(k, ENG_HITS_ACCEPTED), 32'h0, 32'hFFFF, $sformatf("engine %0d HITS_ACCEPTED", k));
    end
    check_slots_free("while idle");

    // BIST with no hits must still step the engines.
    timed_bist(status);
    check_bist_result(status, "with no hits");
    expect_reg(REG_CONTROL, 32'h1, 32'h7, "CONTROL after BIST");

    wait_until_cycle(window_start(current_window() + 2));
    check_engine_windows("after BIST with no hits");
    check_slots_free("after BIST with no hits");
    check_hits_in("while idle");
    check_link_count();
  endtask

  // ==========================================================================
  // Run: partial
  // ==========================================================================

  // The link stalls across three windows, so the third window with segments is dropped.
  localparam int STALL_FROM_WINDOW  = 1;
  localparam int STALL_FROM_CYCLE   = 40;
  localparam int STALL_UNTIL_WINDOW = 4;
  localparam int STALL_UNTIL_CYCLE  = 200;

  task automatic run_partial();
    int first_window;

    power_on();
    phase_writes(0);
    ready_random  = 1'b1;
    ready_percent = 70;
    phase_start(0, 1);
    first_window = pin_window(longint'(hit_mem[hit_first[0]][59:40])) + phase_shift[0];

    wait_until_cycle(window_start(first_window + STALL_FROM_WINDOW) + STALL_FROM_CYCLE);
    ready_stall = 1'b1;
    wait_until_cycle(window_start(first_window + STALL_UNTIL_WINDOW) + STALL_UNTIL_CYCLE);
    ready_stall = 1'b0;

    phase_wait(0);
    phase_baseline_zero(0);
    phase_counters(0);
    check_slots_free("after partial load");

    wait_until_cycle(window_start(current_window() + 2));
    check_engine_windows("after partial load");
    check_hits_in("after partial load");
    check_link_count();
  endtask

  // ==========================================================================
  // Run: overflow
  // ==========================================================================

  task automatic run_overflow();
    power_on();
    phase_writes(0);
    ready_random  = 1'b1;
    ready_percent = 85;

    // coincident hits on four streams
    phase_start(0, 1);
    phase_wait(0);
    phase_baseline_zero(0);
    phase_counters(0);

    // sustained over-rate, then the candidate limit
    phase_writes(1);
    phase_baseline(1);
    phase_start(1, 1);
    phase_wait(1);
    phase_counters(1);

    // every local wire of engine 1 on one layer
    phase_writes(2);
    phase_baseline(2);
    phase_start(2, 1);
    phase_wait(2);
    phase_counters(2);

    // bursts into engine 3 with hits queued at the tick
    phase_writes(3);
    phase_baseline(3);
    phase_start(3, 1);
    phase_wait(3);
    phase_counters(3);

    // muons on both sides of several ticks, each sent by the window of its event time
    phase_writes(4);
    phase_baseline(4);
    phase_start(4, 1);
    phase_wait(4);
    phase_counters(4);
    report_fit_ends("after the muons around ticks");

    wait_until_cycle(window_start(current_window() + 1) + 100);
    check_slots_free("after windows at the candidate limit");
    check_hits_in("after overflow");
    check_link_count();
  endtask

  // Survivors ended for too few hits or outside the window's event times; these are also in the
  // phase's counters, and the sums are printed for the run record.
  task automatic report_fit_ends(input string when);
    logic [31:0] value;
    int          rejected;
    int          outside;
    int          late;
    rejected = 0;
    outside  = 0;
    late     = 0;
    for (int k = 0; k < 4; k++) begin
      reg_read(engine_address(k, ENG_SEG_REJECTED), value);
      rejected += int'(value[15:0]);
      reg_read(engine_address(k, ENG_SEG_OUTSIDE), value);
      outside += int'(value[15:0]);
      reg_read(engine_address(k, ENG_WINDOWS_LATE), value);
      late += int'(value[15:0]);
    end
    $display("[%0t] %s: SEG_REJECTED %0d, SEG_OUTSIDE %0d, WINDOWS_LATE %0d", $time, when, rejected, outside, late);
  endtask

  // ==========================================================================
  // Run: regs
  // ==========================================================================

  // Full-rate hits go to layer 7 of one engine, so they make no candidates.
  localparam int FLOOD_STREAM = 3;
  localparam int FLOOD_ENGINE = 1;

  task automatic check_reset_values(input string when);
    expect_reg(REG_ID, ID_VALUE, '1, {"ID ", when});
    expect_reg(REG_CONTROL, 32'h1, '1, {"CONTROL ", when});
    expect_reg(REG_STATUS, 32'h0, 32'h0000_0F07, {"STATUS ", when});
    for (int n = 0; n < 11; n++)
      expect_reg(REG_HITS_IN + 12'(n), 32'h0, '1, $sformatf("counter %h %s", REG_HITS_IN + 12'(n), when));
    for (int n = 0; n < PARAMS; n++)
      expect_reg(REG_PARAM + 12'(n), {16'h0, PARAM_RESET[n]}, '1, $sformatf("PARAM[%0d] %s", n, when));
  endtask

  task automatic check_engine_reset_values(input string when);
    for (int k = 0; k < 4; k++)
      for (int n = 0; n < 16; n++)
        if (n == ENG_WINDOW)
          continue;
        else if (n == ENG_SLOTS_FREE)
          expect_reg(engine_address(k, n), SLOTS, '1, $sformatf("engine %0d SLOTS_FREE %s", k, when));
        else
          expect_reg(engine_address(k, n), 32'h0, '1, $sformatf("engine %0d word %0d %s", k, n, when));
  endtask

  task automatic check_first_access_main(input string when);
    real released;
    logic [31:0] value;
    pulse_resets(1'b1, 1'b0, 1'b0, released);
    reg_read(REG_PARAM + 12'd6, value);
    check_value(value, {16'h0, PARAM_RESET[6]}, {"SEED_D in the first cycle after rst_main_n ", when});
    reg_write(REG_PARAM + 12'd6, 32'd131);
    expect_reg(REG_PARAM + 12'd6, 32'd131, '1, {"SEED_D written after rst_main_n ", when});
  endtask

  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] old_value [16];
    logic [31:0] new_value [16];
    real         released;
    int          address;
    int          flood_wires [8];

    // first access after power-on
    rst_main_n = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_test_n = 1'b0;
    #(clear_of_edges(150.0) - $realtime);
    rst_cfg_n  = 1'b1;
    rst_test_n = 1'b1;
    #(clear_of_edges(230.0) - $realtime);
    clear_link_state();
    rst_main_n = 1'b1;
    expect_reg(REG_ID, ID_VALUE, '1, "ID in the first cycle after power-on");
    reg_write(REG_PARAM + 12'd1, 32'd11);
    expect_reg(REG_PARAM + 12'd1, 32'd11, '1, "V_HIT written after power-on");
    tap_idle(3);
    tap_read_idcode("after power-on");

    pulse_resets(1'b1, 1'b0, 1'b0, released);
    check_reset_values("after rst_main_n");
    check_engine_reset_values("after rst_main_n");

    // read-only registers ignore writes
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_HITS_IN, 32'h1234_5678);
    reg_write(REG_SEG_OUT, 32'h1234_5678);
    reg_write(engine_address(2, ENG_SLOTS_FREE), 32'h0);
    expect_reg(REG_ID, ID_VALUE, '1, "ID after a write");
    expect_reg(REG_STATUS, 32'h0, 32'h0000_0F07, "STATUS after a write");
    expect_reg(REG_HITS_IN, 32'h0, '1, "HITS_IN[0] after a write");
    expect_reg(REG_SEG_OUT, 32'h0, '1, "SEG_OUT after a write");
    expect_reg(engine_address(2, ENG_SLOTS_FREE), SLOTS, '1, "SLOTS_FREE after a write");

    // unmapped addresses read 0 and ignore writes
    for (int i = 0; i < 12; i++) begin
      case (i)
        0:       address = 12'h004;
        1:       address = 12'h007;
        2:       address = 12'h013;
        3:       address = 12'h01F;
        4:       address = 12'h02C;
        5:       address = 12'h07F;
        6:       address = 12'h100;
        7:       address = 12'h255;
        8:       address = 12'h3FF;
        default: address = 12'h100 + 12'(random_below(12'h300));
      endcase
      reg_write(12'(address), 32'hA5A5_5A5A);
      expect_reg(12'(address), 32'h0, '1, $sformatf("unmapped address %h", address));
    end

    // fit parameters hold 16 bits
    for (int n = 0; n < PARAMS; n++) begin
      if (n == 8 || n == 9)
        pattern = 32'(1 + random_below(8));
      else begin
        value   = random_word();
        pattern = {16'hFFFF, value[15:0]};
      end
      reg_write(REG_PARAM + 12'(n), pattern);
      old_value[n] = {16'h0, pattern[15:0]};
    end
    for (int n = 0; n < PARAMS; n++)
      expect_reg(REG_PARAM + 12'(n), old_value[n], '1, $sformatf("PARAM[%0d] read back", n));
    for (int n = 0; n < PARAMS; n++)
      reg_write(REG_PARAM + 12'(n), {16'h0, PARAM_RESET[n]});

    // calibration words read back as written, reserved bits included
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 6; i++) begin
        address = 256 * s + (i == 0 ? 0 : i == 1 ? 255 : random_below(256));
        case (i)
          0:       pattern = 32'h5555_5555;
          1:       pattern = 32'hAAAA_AAAA;
          2:       pattern = 32'hFFFF_FFFF;
          3:       pattern = 32'h0000_0000;
          default: pattern = random_word();
        endcase
        reg_write(REG_CALIB + 12'(address), pattern);
        expect_reg(REG_CALIB + 12'(address), pattern, '1, $sformatf("CALIB word %h", address));
      end

    // RUN clear stops intake
    for (int i = 0; i < 8; i++)
      flood_wires[i] = 32 * FLOOD_ENGINE + 4 + 3 * i;
    for (int i = 0; i < 8; i++)
      reg_write(calib_address(FLOOD_STREAM, 128 + flood_wires[i]), 32'(17 * i));
    probe_words  = 8;
    probe_next   = 0;
    probe_stream = FLOOD_STREAM;
    for (int i = 0; i < 8; i++)
      probe_word[i] = {4'h0, 20'(300 + 40 * i), 1'b1, 7'(flood_wires[i])};

    reg_write(REG_CONTROL, 32'h0);
    expect_reg(REG_CONTROL, 32'h0, 32'h7, "CONTROL with RUN clear");
    reg_read(REG_HITS_STOPPED, old_value[0]);
    probe_sent = 0;
    probe_on   = 1'b1;
    wait_main_cycles(100);
    probe_on   = 1'b0;
    wait_main_cycles(4);
    reg_write(REG_CONTROL, 32'h1);
    expect_reg(REG_HITS_STOPPED, old_value[0] + 32'(probe_sent), '1, "HITS_STOPPED with RUN clear");

    // calibration accesses under full hit rate on the same stream
    reg_read(REG_HITS_CONFLICT, old_value[0]);
    reg_read(REG_HITS_MASKED, old_value[1]);
    reg_read(REG_HITS_OVERFLOW, old_value[2]);
    reg_read(REG_HITS_STOPPED, old_value[3]);
    reg_read(engine_address(FLOOD_ENGINE, ENG_HITS_ACCEPTED), old_value[4]);
    reg_read(engine_address(FLOOD_ENGINE, ENG_HITS_REPEATED), old_value[5]);
    reg_read(REG_HITS_IN + 12'(FLOOD_STREAM), old_value[6]);
    probe_sent = 0;
    probe_on   = 1'b1;
    wait_main_cycles(20);
    reg_write(calib_address(FLOOD_STREAM, 40), 32'h0123_4567);
    reg_read(calib_address(FLOOD_STREAM, 40), value);
    reg_write(calib_address(FLOOD_STREAM, 41), 32'h8765_4321);
    wait_main_cycles(20);
    probe_on = 1'b0;
    wait_main_cycles(40);
    check_value(value, 32'h0123_4567, "calibration word written under full hit rate");
    expect_reg(calib_address(FLOOD_STREAM, 41), 32'h8765_4321, '1, "calibration word written under full hit rate");
    reg_read(REG_HITS_CONFLICT, new_value[0]);
    reg_read(REG_HITS_MASKED, new_value[1]);
    reg_read(REG_HITS_OVERFLOW, new_value[2]);
    reg_read(REG_HITS_STOPPED, new_value[3]);
    reg_read(engine_address(FLOOD_ENGINE, ENG_HITS_ACCEPTED), new_value[4]);
    reg_read(engine_address(FLOOD_ENGINE, ENG_HITS_REPEATED), new_value[5]);
    reg_read(REG_HITS_IN + 12'(FLOOD_STREAM), new_value[6]);
    check_value(new_value[0] - old_value[0], 32'd3, "HITS_CONFLICT for three calibration accesses under full hit rate");
    check_value(new_value[6] - old_value[6], 32'(probe_sent), "HITS_IN under full hit rate");
    check_value((new_value[0] - old_value[0]) + (new_value[1] - old_value[1]) + (new_value[2] - old_value[2]) + (new_value[3] - old_value[3])
                + 32'((new_value[4][15:0] - old_value[4][15:0]) & 16'hFFFF) + 32'((new_value[5][15:0] - old_value[5][15:0]) & 16'hFFFF),
                32'(probe_sent), "hits kept or counted once under full hit rate");

    // COUNT_CLEAR
    reg_write(REG_CONTROL, 32'h5);
    expect_reg(REG_CONTROL, 32'h1, 32'h7, "CONTROL after COUNT_CLEAR");
    for (int n = 0; n < 11; n++)
      expect_reg(REG_HITS_IN + 12'(n), 32'h0, '1, $sformatf("counter %h after COUNT_CLEAR", REG_HITS_IN + 12'(n)));
    for (int s = 0; s < 4; s++)
      hits_sent[s] = 0;
    link_transfers = 0;

    // first accesses after each reset alone
    check_first_access_main("with no traffic");
    pulse_resets(1'b0, 1'b1, 1'b0, released);
    reg_read(REG_PARAM + 12'd6, value);
    check_value(value, 32'd131, "SEED_D in the first cycle after rst_cfg_n");
    reg_write(REG_PARAM + 12'd6, {16'h0, PARAM_RESET[6]});
    expect_reg(REG_PARAM + 12'd6, {16'h0, PARAM_RESET[6]}, '1, "SEED_D written after rst_cfg_n");
    pulse_resets(1'b0, 1'b0, 1'b1, released);
    tap_idle(3);
    tap_read_idcode("in the first cycle after rst_test_n");

    // test access port instructions
    tap_instruction(IR_IDCODE);
    tap_read_idcode("selected by instruction");
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'b0000);
    tap_check_bypass(4'b0110);
    tap_check_bypass(4'b1010);
    tap_reset();
    tap_read_idcode("after Test-Logic-Reset");

    // empty roads on masked wires, then MIN_HITS above the hits left
    for (int phase = 0; phase < 2; phase++) begin
      phase_writes(phase);
      phase_baseline(phase);
      phase_start(phase, 1);
      phase_wait(phase);
      phase_counters(phase);
    end
    reg_write(REG_PARAM + 12'd8, {16'h0, PARAM_RESET[8]});
    check_slots_free("after masked-wire tracks");
    check_hits_in("after masked-wire tracks");
    check_link_count();
  endtask

  // ==========================================================================
  // Run: reset_main
  // ==========================================================================

  task automatic run_reset_main();
    real         released;
    logic [31:0] value;
    logic [31:0] masked;
    int          cut_window;

    power_on();
    phase_writes(0);
    reg_write(REG_PARAM + 12'd10, 32'd250);
    phase_start(0, 1);

    // reset in mid-traffic, in the third window
    cut_window = phase_last_window[0] - 1;
    wait_until_cycle(window_start(cut_window) + 200 + random_below(100));
    checks++;
    noise_on   = 1'b1;
    player_on  = 1'b0;
    monitor_on = 1'b0;
    pulse_resets(1'b1, 1'b0, 1'b0, released);
    clear_link_state();

    reg_read(REG_PARAM + 12'd10, value);
    check_value(value, {16'h0, PARAM_RESET[10]}, "DUP_DX in the first cycle after rst_main_n in mid-traffic");
    reg_write(REG_PARAM + 12'd10, 32'd250);
    expect_reg(REG_PARAM + 12'd10, 32'd250, '1, "DUP_DX written after rst_main_n");
    reg_write(REG_PARAM + 12'd10, {16'h0, PARAM_RESET[10]});
    check_reset_values("after rst_main_n in mid-traffic");
    check_slots_free("after rst_main_n in mid-traffic");
    check(segments_checked > 0, "no segment checked before rst_main_n");

    // calibration written flags are cleared
    probe_setup(0, 1, 1'b0);
    probe_sent = 0;
    probe_on   = 1'b1;
    wait_main_cycles(64);
    probe_on   = 1'b0;
    wait_main_cycles(20);
    reg_read(REG_HITS_MASKED, masked);
    check_value(masked, 32'(probe_sent), "HITS_MASKED for hits on words written before rst_main_n");

    // clean traffic after the reset
    phase_writes(1);
    phase_baseline(1);
    phase_start(1, 1);
    phase_wait(1);
    phase_counters(1);
    check_slots_free("after traffic that follows rst_main_n");
    check_hits_in("after rst_main_n");
    check_link_count();

    // a register request pending across rst_main_n is served after the release
    fork
      expect_reg(REG_ID, ID_VALUE, '1, "ID read across rst_main_n");
      begin
        @(posedge cfg_req);
        #(cfg_period_ns * (1 + random_below(3)));
        pulse_resets(1'b1, 1'b0, 1'b0, released);
      end
    join
    expect_reg(REG_CONTROL, 32'h1, '1, "CONTROL after the second rst_main_n");
  endtask

  // ==========================================================================
  // Run: reset_cfg
  // ==========================================================================

  task automatic run_reset_cfg();
    real         released;
    logic [31:0] value;
    bit          done;

    power_on();
    phase_writes(0);
    phase_start(0, 1);

    // cut a read short in mid-traffic and repeat it in the first cycle after the release
    wait_until_cycle(window_start(phase_last_window[0] - 1) + 150);
    fork
      cfg_access(1'b0, REG_PARAM + 12'd2, '0, value, done);
      begin
        @(posedge cfg_req);
        #(cfg_period_ns * (1 + random_below(2)) + 3.0);
        pulse_resets(1'b0, 1'b1, 1'b0, released);
      end
    join
    check(!done, "read completed although rst_cfg_n cut it short");
    wait (rst_cfg_n === 1'b1);
    reg_read(REG_PARAM + 12'd2, value);
    check_value(value, {16'h0, PARAM_RESET[2]}, "P_X in the first cycle after rst_cfg_n");

    // the main side runs on
    phase_wait(0);
    phase_baseline_zero(0);
    phase_counters(0);
    check_slots_free("after rst_cfg_n");
    check_hits_in("after rst_cfg_n");
    check_link_count();
  endtask

  // ==========================================================================
  // Test clock
  // ==========================================================================

  int test_link_moves;

  // A variable with its start value, so that time 0 brings no clock edge
  always @(test_clock_on or clk_test or main_generated)
    clk_main = test_clock_on ? clk_test : main_generated;

  // With test_mode set the main domain is clocked by clk_test, so the segment
  // link may only move with its rising edge.
  always @(seg_valid or seg_data)
    if (test_clock_on && rst_main_n === 1'b1) begin
      test_link_moves++;
      if (clk_test !== 1'b1)
        fail("segment link changed while clk_test was low in test mode");
    end

  // Switch while clk_main and clk_test are both low, so that the root
  // multiplexer passes no extra edge.
  task automatic test_clock(input bit on);
    if (on) begin
      main_clock_on = 1'b0;
      while (main_generated !== 1'b0)
        @(negedge main_generated);
      @(negedge clk_test);
      test_clock_on   = 1'b1;
      test_mode       = 1'b1;
      test_link_moves = 0;
    end else begin
      @(negedge clk_test);
      test_mode     = 1'b0;
      test_clock_on = 1'b0;
      main_clock_on = 1'b1;
    end
  endtask

  // ==========================================================================
  // Run: reset_test
  // ==========================================================================

  task automatic run_reset_test();
    real         released;
    logic        tdo;
    logic [63:0] value;

    power_on();
    tap_idle(2);
    tap_read_idcode("after power-on");
    phase_writes(0);
    phase_start(0, 1);

    // reset the TAP in the middle of an IDCODE shift
    wait_until_cycle(window_start(phase_last_window[0] - 1) + 100);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    repeat (13)
      tap_step(1'b0, 1'b1, tdo);
    pulse_resets(1'b0, 1'b0, 1'b1, released);
    tap_idle(3);
    tap_read_idcode("in the first cycle after rst_test_n");
    tap_check_bypass(IR_BYPASS);
    tap_instruction(IR_BIST_STATUS);
    tap_shift(1'b0, 8, 64'h0, value);
    check(value[2:0] === 3'b000, $sformatf("BIST_STATUS %b with no BIST run", value[7:0]));

    // the main side runs on
    phase_wait(0);
    phase_baseline_zero(0);
    phase_counters(0);
    check_slots_free("after rst_test_n");
    check_hits_in("after rst_test_n");
    check_link_count();

    // the same hits again with every flop on clk_test
    phase_baseline(0);
    test_clock(1'b1);
    phase_start(0, 1);
    phase_wait(0);
    test_clock(1'b0);
    phase_counters(0);
    check(test_link_moves > 0, "no segment link change seen in test mode");
    check_slots_free("after test mode");
    check_hits_in("after test mode");
    check_link_count();
  endtask

  // ==========================================================================
  // Run: reset_all
  // ==========================================================================

  localparam int RESET_POINTS = 10;

  task automatic run_reset_all();
    real         released;
    real         delay;
    logic [31:0] value;
    logic        tdo;
    bit          done;
    bit          write;
    bit          resets_applied;

    power_on();
    phase_writes(0);
    phase_start(0, 1);
    wait_until_cycle(window_start(phase_last_window[0] - 1) + 64 + random_below(300));

    // all resets together at each cycle of a register transfer
    for (int point = 0; point < RESET_POINTS; point++) begin
      write = point % 2;
      delay = cfg_period_ns * point + real'(random_below(25000)) / 1000.0;
      noise_on       = point > 0;
      resets_applied = 1'b0;
      fork
        cfg_access(write, REG_PARAM + 12'd7, 32'd77, value, done);
        begin
          @(posedge cfg_req);
          #(delay);
          noise_on   = 1'b1;
          player_on  = 1'b0;
          monitor_on = 1'b0;
          resets_applied = 1'b1;
          pulse_resets(1'b1, 1'b1, 1'b1, released);
        end
        while (!resets_applied)
          tap_step(random_below(2), random_below(2), tdo);
      join
      clear_link_state();
      reg_read(REG_PARAM + 12'd7, value);
      check_value(value, {16'h0, PARAM_RESET[7]}, $sformatf("MISS_PEN after resets at point %0d", point));
      tap_idle(3);
      tap_read_idcode($sformatf("after resets at point %0d", point));
      expect_reg(REG_CONTROL, 32'h1, '1, $sformatf("CONTROL after resets at point %0d", point));
      expect_reg(REG_HITS_IN, 32'h0, '1, $sformatf("HITS_IN[0] after resets at point %0d", point));
      expect_reg(REG_STATUS, 32'h0, 32'h0000_0F07, $sformatf("STATUS after resets at point %0d", point));
    end
    check_slots_free("after repeated resets");

    // clean traffic after the last reset
    phase_writes(1);
    phase_baseline(1);
    phase_start(1, 1);
    phase_wait(1);
    phase_counters(1);
    check_slots_free("after traffic that follows the resets");
    check_hits_in("after the resets");
    check_link_count();
    tap_instruction(IR_IDCODE);
    tap_read_idcode("at the end");
  endtask

  // ==========================================================================
  // Runs: bist_reg and bist_tap
  // ==========================================================================

  // Start BIST while the last window of phase 0 fills, drop probe hits through its exit,
  // then check that traffic after a new calibration matches the model.
  task automatic run_bist(input bit through_tap);
    logic [31:0] status;
    logic [31:0] value;
    logic [7:0]  tap_status;
    logic [31:0] old_value [8];
    logic [31:0] new_value [8];
    logic [11:0] probe_calib;
    real         released;
    int          cut_window;
    int          polls;
    longint      exit_window;

    power_on();
    tap_idle(2);
    phase_writes(0);
    phase_start(0, 1);
    cut_window = phase_last_window[0];
    skip_windows[6'(cut_window)]     = 1'b1;
    skip_windows[6'(cut_window + 1)] = 1'b1;

    wait_until_cycle(window_start(cut_window) + 150);
    if (through_tap)
      tap_bist_start();
    else
      reg_write(REG_CONTROL, 32'h3);
    wait_player_done();
    reg_read(REG_STATUS, status);
    check(status[STATUS_BIST_BUSY] === 1'b1, $sformatf("BIST not busy after its start, STATUS %h", status));
    check(status[STATUS_BIST_DONE] === 1'b0 && status[STATUS_CLEARED] === 1'b0,
          $sformatf("DONE or CLEARED not cleared by the BIST start, STATUS %h", status));

    // a second start while BIST runs is ignored
    if (through_tap)
      reg_write(REG_CONTROL, 32'h3);
    else
      tap_bist_start();

    // calibration access during BIST reads 0 and ignores the write
    probe_calib = write_mem[write_last[0]][43:32];
    for (int i = write_first[0]; i <= write_last[0]; i++)
      if (write_mem[i][43:32] >= REG_CALIB)
        probe_calib = write_mem[i][43:32];
    reg_write(probe_calib, 32'h0000_0ABC);
    reg_read(probe_calib, value);
    reg_read(REG_STATUS, status);
    if (status[STATUS_BIST_BUSY] === 1'b1)
      check_value(value, 32'h0, "calibration read during BIST");
    else
      fail("BIST ended before the calibration access could be checked");

    // probe hits from inside BIST until past the tick that restarts intake
    reg_read(REG_HITS_STOPPED, old_value[0]);
    reg_read(REG_HITS_MASKED, old_value[1]);
    reg_read(REG_HITS_IN, old_value[2]);
    for (int k = 0; k < 4; k++) begin
      reg_read(engine_address(k, ENG_HITS_ACCEPTED), old_value[3 + k]);
    end
    probe_setup(0, 0, 1'b1);
    probe_sent = 0;
    probe_on   = 1'b1;

    if (through_tap) begin
      // TAP reset during BIST leaves BIST running
      pulse_resets(1'b0, 1'b0, 1'b1, released);
      tap_idle(3);
      tap_read_idcode("after rst_test_n during BIST");
      polls = 0;
      do begin
        tap_bist_status(tap_status);
        polls++;
      end while (!(tap_status[0] === 1'b0 && tap_status[1] === 1'b1) && polls < BIST_POLLS);
      check(tap_status[1:0] === 2'b10, $sformatf("BIST_STATUS %b: BIST not done through the TAP", tap_status));
      check(tap_status[2] === 1'b0, $sformatf("BIST_STATUS %b: BIST failed", tap_status));
      check(tap_status[3] === 1'b1, $sformatf("BIST_STATUS %b: CLEARED not set", tap_status));
      check(tap_status[7:4] === 4'h0, $sformatf("BIST_STATUS %b: engine failure", tap_status));
      reg_read(REG_STATUS, status);
    end else
      wait_bist_register(status);
    check_bist_result(status, through_tap ? "through the TAP" : "through the register port");
    exit_window = current_window();
    wait_until_cycle(window_start(int'(exit_window) + 1) + 16);
    probe_on = 1'b0;
    wait_main_cycles(40);

    reg_read(REG_HITS_STOPPED, new_value[0]);
    reg_read(REG_HITS_MASKED, new_value[1]);
    reg_read(REG_HITS_IN, new_value[2]);
    check_value(new_value[2] - old_value[2], 32'(probe_sent), "HITS_IN of probe hits through BIST");
    check_value((new_value[0] - old_value[0]) + (new_value[1] - old_value[1]), 32'(probe_sent),
                "probe hits through BIST exit counted as stopped or masked");
    check(new_value[1] != old_value[1], "no probe hit after BIST exit counted in HITS_MASKED");
    for (int k = 0; k < 4; k++) begin
      reg_read(engine_address(k, ENG_HITS_ACCEPTED), new_value[3 + k]);
      check_value(new_value[3 + k] & 32'hFFFF, old_value[3 + k] & 32'hFFFF,
                  $sformatf("engine %0d HITS_ACCEPTED across BIST exit", k));
    end
    expect_reg(probe_calib, 32'h0, '1, "calibration word written during BIST");

    // BIST started once only
    wait_main_cycles(200);
    reg_read(REG_STATUS, status);
    check(status[STATUS_BIST_BUSY] === 1'b0 && status[STATUS_BIST_DONE] === 1'b1,
          $sformatf("second BIST start was not ignored, STATUS %h", status));
    check_slots_free("after BIST");
    if (!through_tap) begin
      tap_bist_status(tap_status);
      check(tap_status[3:0] === 4'b1010, $sformatf("BIST_STATUS %b after BIST through the register port", tap_status));
    end

    // clean traffic after BIST
    skip_windows = '0;
    phase_writes(1);
    phase_baseline(1);
    phase_start(1, 1);
    phase_wait(1);
    phase_counters(1);
    check_slots_free("after traffic that follows BIST");
    check_hits_in("after BIST");
    check_link_count();

    bist_under_traffic(through_tap);
  endtask

  // Hits have no back-pressure, so BIST must enter and end while they keep
  // coming. A probe hit arrives every TRAFFIC_SPACING cycles from just
  // before the start until a poll shows BIST done. The hits go to unwritten
  // wires, so that those ahead of the start are masked and never reach an
  // engine. Polling gives up after TRAFFIC_POLL_CYCLES, so that a BIST that
  // never enters fails here and not at the watchdog.
  localparam int TRAFFIC_SPACING     = 8;
  localparam int TRAFFIC_POLL_CYCLES = 2 * (MARCH_CYCLES + ENGINE_WAIT + BIST_SLACK);

  task automatic poll_bist(input bit through_tap, output bit done, output logic [31:0] status);
    logic [7:0] tap_status;
    if (through_tap) begin
      tap_bist_status(tap_status);
      status = {24'h0, tap_status};
    end else
      reg_read(REG_STATUS, status);
    done = status[STATUS_BIST_BUSY] === 1'b0 && status[STATUS_BIST_DONE] === 1'b1;
  endtask

  task automatic bist_under_traffic(input bit through_tap);
    logic [31:0] status;
    logic [31:0] old_value [3];
    logic [31:0] new_value [3];
    real         first_request;
    real         started_by;
    real         busy_seen;
    real         poll_from;
    real         done_by;
    real         longest;
    real         shortest;
    int          sent_by_start;
    int          sent_before_poll;
    int          sent_while_busy;
    int          busy_polls;
    bit          done;
    string       how;

    how = through_tap ? "through the TAP" : "through the register port";
    if (through_tap)
      reg_write(REG_CONTROL, 32'h0);
    reg_read(REG_HITS_STOPPED, old_value[0]);
    reg_read(REG_HITS_MASKED, old_value[1]);
    reg_read(REG_HITS_IN, old_value[2]);
    probe_setup_unwritten(1, 0);
    probe_sent    = 0;
    probe_gap     = 0;
    probe_spacing = TRAFFIC_SPACING;

    // The entry waits for quiet calibration units, and quiet cycles ahead of
    // the start count, so the hits begin a little before the request.
    probe_on = 1'b1;
    if (through_tap) begin
      tap_bist_level(1'b0);
      first_request = $realtime;
      tap_bist_level(1'b1);
    end else begin
      wait_main_cycles(2 * TRAFFIC_SPACING);
      first_request = $realtime;
      reg_write(REG_CONTROL, 32'h3);
    end
    started_by    = $realtime;
    sent_by_start = probe_sent;
    $display("[%0t] BIST under hit traffic started %s", $time, how);

    busy_seen       = started_by;
    sent_while_busy = 0;
    busy_polls      = 0;
    done            = 1'b0;
    while (!done && $realtime - started_by < TRAFFIC_POLL_CYCLES * main_period_ns) begin
      poll_from        = $realtime;
      sent_before_poll = probe_sent;
      poll_bist(through_tap, done, status);
      if (status[STATUS_BIST_BUSY] === 1'b1) begin
        busy_seen       = poll_from;
        sent_while_busy = sent_before_poll - sent_by_start;
        busy_polls++;
      end
      done = done && busy_polls > 0;
    end
    done_by  = $realtime;
    probe_on = 1'b0;
    check(done, $sformatf("BIST %s not done after %0d main cycles of hits, status %h",
                          how, TRAFFIC_POLL_CYCLES, status));

    // a BIST held off by the hits ends once they stop
    while (!done && $realtime - done_by < (MARCH_CYCLES + ENGINE_WAIT + BIST_SLACK) * main_period_ns)
      poll_bist(through_tap, done, status);
    probe_spacing = 1;

    longest  = (done_by - first_request) / main_period_ns;
    shortest = (busy_seen - started_by) / main_period_ns;
    $display("[%0t] BIST under hit traffic took between %0.0f and %0.0f main cycles, %0d hits, %0d while busy",
             $time, shortest, longest, probe_sent, sent_while_busy);
    check(longest >= real'(MARCH_CYCLES),
          $sformatf("BIST under hit traffic done within %0.0f main cycles, shorter than March C- on 256 words", longest));
    check(shortest <= real'(MARCH_CYCLES + BIST_SLACK),
          $sformatf("BIST under hit traffic busy for at least %0.0f main cycles", shortest));

    if (through_tap) begin
      check(status[3:0] === 4'b1010, $sformatf("BIST_STATUS %b after BIST under hit traffic", status[7:0]));
      check(status[7:4] === 4'h0, $sformatf("BIST_STATUS %b: engine failure under hit traffic", status[7:0]));
      reg_read(REG_STATUS, status);
    end
    check_bist_result(status, "under hit traffic");

    wait_main_cycles(40);
    reg_read(REG_HITS_STOPPED, new_value[0]);
    reg_read(REG_HITS_MASKED, new_value[1]);
    reg_read(REG_HITS_IN, new_value[2]);
    $display("[%0t] HITS_STOPPED +%0d, HITS_MASKED +%0d, HITS_IN[0] +%0d", $time,
             new_value[0] - old_value[0], new_value[1] - old_value[1], new_value[2] - old_value[2]);
    check_value(new_value[2] - old_value[2], 32'(probe_sent), "HITS_IN of hits during BIST");
    check_value((new_value[0] - old_value[0]) + (new_value[1] - old_value[1]), 32'(probe_sent),
                "hits during BIST counted as stopped or masked");
    check(new_value[0] - old_value[0] >= 32'(sent_while_busy),
          $sformatf("HITS_STOPPED grew by %0d, %0d hits came while BIST was busy",
                    new_value[0] - old_value[0], sent_while_busy));

    if (through_tap)
      reg_write(REG_CONTROL, 32'h1);
    check_slots_free("after BIST under hit traffic");
    check_hits_in("after BIST under hit traffic");
    check_link_count();
  endtask

  // ==========================================================================
  // Run: params
  // ==========================================================================

  // The last phase of the run serves the reset sweep, the one before it holds
  // close tracks at reset parameters, and every earlier one holds a parameter
  // set with traffic.
  localparam logic [15:0] LINK_VDRIFT = 16'd9000;

  task automatic check_param_writes(input int phase);
    logic [11:0] address;
    for (int i = write_first[phase]; i <= write_last[phase]; i++) begin
      address = write_mem[i][43:32];
      if (address >= REG_PARAM && address < REG_PARAM + 12'(PARAMS))
        expect_reg(address, {16'h0, write_mem[i][15:0]}, '1,
                   $sformatf("PARAM[%0d] written before phase %0d", address - REG_PARAM, phase));
    end
  endtask

  // Time from the request to the acknowledge of an undisturbed parameter write
  task automatic time_param_write(output real elapsed);
    real started;
    fork
      reg_write(REG_PARAM, {16'h0, LINK_VDRIFT});
      begin
        @(posedge cfg_req);
        started = $realtime;
        @(posedge cfg_ack);
        elapsed = $realtime - started;
      end
    join
    reg_write(REG_PARAM, {16'h0, PARAM_RESET[0]});
  endtask

  // Cut a VDRIFT write with rst_main_n and rst_cfg_n at every main-clock cycle
  // of its flight with clk_main running, and on every other cycle with it
  // stopped through the reset, which is asynchronous and needs no clock edge.
  // Each point is followed by its own fit, because the next reset would clear
  // a value that a stale write left in an engine.
  task automatic cut_param_write(input int point, input bit stop_clock);
    real         released;
    logic [31:0] value;
    bit          done;

    fork
      cfg_access(1'b1, REG_PARAM, {16'h0, LINK_VDRIFT}, value, done);
      begin
        @(posedge cfg_req);
        #(main_period_ns * point);
        player_on  = 1'b0;
        monitor_on = 1'b0;
        if (stop_clock)
          main_clock_on = 1'b0;
        else
          noise_on = 1'b1;
        pulse_resets(1'b1, 1'b1, 1'b0, released);
        main_clock_on = 1'b1;
      end
    join
    clear_link_state();
  endtask

  task automatic sweep_param_write_resets(input int phase);
    real   elapsed;
    int    points;
    string style;

    time_param_write(elapsed);
    points = int'($ceil(elapsed / main_period_ns)) + 1;
    $display("[%0t] parameter write acknowledged after %0.2f ns, %0d reset points", $time, elapsed, points);

    for (int point = 0; point < points; point++)
      for (int stopped = 0; stopped < 2; stopped++) begin
        if (stopped && point % 2)
          continue;
        style = stopped ? "with clk_main stopped" : "with clk_main running";
        cut_param_write(point, stopped);
        for (int n = 0; n < PARAMS; n++)
          expect_reg(REG_PARAM + 12'(n), {16'h0, PARAM_RESET[n]}, '1,
                     $sformatf("PARAM[%0d] after a write cut by reset at point %0d %s", n, point, style));

        phase_writes(phase);
        phase_start(phase, 1);
        phase_wait(phase);
        phase_baseline_zero(phase);
        phase_counters(phase);
      end
  endtask

  task automatic run_params();
    int phases;
    int prune;

    phases = 0;
    while (phases < 15 && hit_last[phases] >= hit_first[phases])
      phases++;
    check(phases >= 3, $sformatf("params run holds %0d phases", phases));
    prune = phases - 2;

    // parameter sets with traffic
    power_on();
    ready_random  = 1'b1;
    ready_percent = 80;
    for (int phase = 0; phase < prune; phase++) begin
      phase_writes(phase);
      check_param_writes(phase);
      phase_baseline(phase);
      phase_start(phase, 1);
      phase_wait(phase);
      phase_counters(phase);
    end
    check_slots_free("after the parameter sets");
    check_hits_in("after the parameter sets");
    check_link_count();

    // close tracks at reset parameters, with the link always ready
    ready_random = 1'b0;
    phase_writes(prune);
    check_param_writes(prune);
    phase_baseline(prune);
    phase_start(prune, 1);
    phase_wait(prune);
    phase_counters(prune);
    check_slots_free("after the close tracks");
    check_hits_in("after the close tracks");
    check_link_count();

    // parameter writes cut by reset
    ready_random = 1'b0;
    sweep_param_write_resets(phases - 1);
    check_slots_free("after parameter writes cut by reset");
    check_hits_in("after parameter writes cut by reset");
    check_link_count();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  real watchdog_us;

  initial begin : main_sequence
    errors             = 0;
    checks             = 0;
    finished           = 1'b0;
    player_on          = 1'b0;
    noise_on           = 1'b0;
    probe_on           = 1'b0;
    probe_spacing      = 1;
    probe_gap          = 0;
    probe_words        = 1;
    probe_next         = 0;
    probe_stream       = 0;
    probe_sent         = 0;
    ready_random       = 1'b0;
    ready_percent      = 100;
    ready_stall        = 1'b0;
    monitor_on         = 1'b0;
    seg_index          = 0;
    seg_end            = -1;
    seg_shift          = 0;
    skip_windows       = '0;
    segments_checked   = 0;
    segments_unchecked = 0;
    segment_errors     = 0;
    link_transfers     = 0;
    link_pending       = 1'b0;
    link_held          = 1'b0;
    cfg_ack_last       = 1'b0;
    for (int s = 0; s < 4; s++)
      hits_sent[s] = 0;
    for (int i = 0; i < 64; i++)
      probe_word[i] = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", main_period_ns))
      main_period_ns = 6.25;
    cfg_period_ns  = 25.0;
    test_period_ns = 40.0;
    random_state   = 32'h9E37_79B9 ^ 32'(seed);
    noise_state    = 32'h7F4A_7C15 ^ 32'(seed * 3);
    ready_state    = 32'h2545_F491 ^ 32'(seed * 5);
    void'(random_word());

    // unrelated phases, moved by the seed
    main_phase_ns = 0.731 + real'(random_below(1000)) / 1000.0;
    cfg_phase_ns  = 4.113 + real'(random_below(9000)) / 1000.0;
    test_phase_ns = 9.357 + real'(random_below(15000)) / 1000.0;
    $display("run %s, seed %0d, clk_main %0.3f ns", test_name, seed, main_period_ns);

    fork
      begin
        #(main_phase_ns);
        forever begin
          #(main_period_ns / 2.0);
          if (main_clock_on || main_generated)
            main_generated = ~main_generated;
        end
      end
      begin
        #(cfg_phase_ns);
        forever #(cfg_period_ns / 2.0) clk_cfg = ~clk_cfg;
      end
      begin
        #(test_phase_ns);
        forever #(test_period_ns / 2.0) clk_test = ~clk_test;
      end
    join_none

    watchdog_us = test_name == "params" ? 4000.0 : 1500.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
        finish_bench();
      end
    join_none

    load_cases();

    case (test_name)
      "workload":   run_workload();
      "idle":       run_idle();
      "partial":    run_partial();
      "overflow":   run_overflow();
      "regs":       run_regs();
      "reset_main": run_reset_main();
      "reset_cfg":  run_reset_cfg();
      "reset_test": run_reset_test();
      "reset_all":  run_reset_all();
      "bist_reg":   run_bist(1'b0);
      "bist_tap":   run_bist(1'b1);
      "params":     run_params();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase

    $display("segments checked %0d, unchecked %0d, link transfers %0d", segments_checked, segments_unchecked,
             link_transfers);
    finish_bench();
  end

endmodule
