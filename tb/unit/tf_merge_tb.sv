// ============================================================================
// tf_merge_tb.sv
// Unit bench of the segment merge and link
// ============================================================================

`timescale 1ns/1ps

module tf_merge_tb;

  logic             clk   = 1'b0;
  logic             rst_n = 1'b0;

  logic [3:0]       eng_seg_valid = '0;
  logic [3:0]       eng_seg_last  = '0;
  logic [3:0]       eng_seg_eow   = '0;
  logic [3:0][15:0] eng_seg_data  = '0;

  logic             par_we   = 1'b0;
  logic [3:0]       par_addr = '0;
  logic [15:0]      par_data = '0;

  logic             seg_valid;
  logic [63:0]      seg_data;
  logic             seg_ready = 1'b0;

  logic             event_out;
  logic             event_duplicate;
  logic [2:0]       event_dropped;

  tf_merge dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .eng_seg_valid   (eng_seg_valid),
    .eng_seg_last    (eng_seg_last),
    .eng_seg_eow     (eng_seg_eow),
    .eng_seg_data    (eng_seg_data),
    .par_we          (par_we),
    .par_addr        (par_addr),
    .par_data        (par_data),
    .seg_valid       (seg_valid),
    .seg_data        (seg_data),
    .seg_ready       (seg_ready),
    .event_out       (event_out),
    .event_duplicate (event_duplicate),
    .event_dropped   (event_dropped)
  );

  always #3.125 clk = ~clk;

  initial begin
    #1000000;
    $error("watchdog expired");
    $finish;
  end

  // ==========================================================================
  // Segments
  // ==========================================================================

  localparam int WINDOW_CYCLES = 600;

  typedef struct {
    int                 x_global;
    logic signed [11:0] s;
    logic [13:0]        t;
    logic [11:0]        chi2;
    logic [3:0]         hits;
  } segment_t;

  segment_t    windows [$][4][$];
  logic [63:0] expected [$];
  int          expected_duplicates;
  int          expected_dropped;
  int          dup_dx = 256;
  int          dup_ds = 32;
  int          errors;

  function automatic logic [15:0] x_local(input segment_t segment, input int engine);
    return 16'(segment.x_global - 512 * (32 * engine - 2));
  endfunction

  function automatic logic [15:0] x_saturated(input segment_t segment);
    if (segment.x_global < 0) return 16'd0;
    if (segment.x_global > 65535) return 16'hffff;
    return 16'(segment.x_global);
  endfunction

  function automatic logic [41:0] sort_key(input segment_t segment, input int engine);
    return {segment.chi2, x_saturated(segment), 2'(engine), !segment.s[11], segment.s[10:0]};
  endfunction

  // A random window: near-duplicate pairs across every engine boundary and
  // positions that saturate at the chamber's edges. With ties set, chi2
  // takes two values, so the later sort fields and the tie rule decide.
  task automatic make_window(input int density, input bit busy, input bit ties);
    segment_t list [4][$];
    int       total;

    do begin
      total = 0;
      for (int k = 0; k < 4; k++) begin
        int count;
        list[k].delete();
        count = $urandom_range(0, density);
        for (int n = 0; n < count; n++) begin
          segment_t segment;
          int       centre;
          centre           = 512 * (32 * k - 2) + 512 * int'($urandom_range(0, 35));
          segment.x_global = centre + int'($urandom_range(0, 511));
          if (n == 0 && k > 0 && list[k - 1].size() > 0) begin
            segment.x_global = list[k - 1][0].x_global + int'($urandom_range(0, 600)) - 300;
            if (segment.x_global < centre - 20000) segment.x_global = centre;
          end
          if (k <= int'(ties) && $urandom_range(0, ties ? 1 : 7) == 0) segment.x_global = -600;
          if (k == 3 && $urandom_range(0, ties ? 1 : 7) == 0) segment.x_global = 66000;
          segment.s    = ties ? 12'(int'($urandom_range(0, 400)) - 200) : 12'(8 * n + 2 * k - 40);
          segment.t    = 14'($urandom);
          segment.chi2 = 12'($urandom_range(0, ties ? 1 : 12));
          segment.hits = 4'($urandom_range(1, 8));
          list[k].push_back(segment);
        end
        total += list[k].size();
      end
    end while (busy && total == 0);

    windows.push_back(list);
  endtask

  // Segments of one window that the duplicate rule removes
  function automatic void mark_duplicates(input int number, output bit removed [4][8]);
    segment_t list [4][$];
    list = windows[number];
    for (int k = 0; k < 4; k++) for (int m = 0; m < 8; m++) removed[k][m] = 0;
    for (int k = 0; k < 3; k++) begin
      foreach (list[k][a]) begin
        foreach (list[k + 1][b]) begin
          int dx;
          int ds;
          dx = int'(x_saturated(list[k][a])) - int'(x_saturated(list[k + 1][b]));
          ds = int'(list[k][a].s) - int'(list[k + 1][b].s);
          if (dx < 0) dx = -dx;
          if (ds < 0) ds = -ds;
          if (dx <= dup_dx && ds <= dup_ds) begin
            if (list[k][a].chi2 > list[k + 1][b].chi2) removed[k][a] = 1;
            else removed[k + 1][b] = 1;
          end
        end
      end
    end
  endfunction

  function automatic int survivors(input int number);
    bit removed [4][8];
    int count;
    mark_duplicates(number, removed);
    count = 0;
    for (int k = 0; k < 4; k++) foreach (windows[number][k][m]) count += !removed[k][m];
    return count;
  endfunction

  // Reference result of one window, appended to the expected stream
  task automatic judge_window(input int number, input bit dropped);
    bit       removed [4][8];
    int       order_engine [$];
    int       order_slot [$];
    int       duplicates;
    int       kept;
    segment_t list [4][$];

    list = windows[number];
    mark_duplicates(number, removed);
    duplicates = 0;
    for (int k = 0; k < 4; k++) for (int m = 0; m < 8; m++) duplicates += removed[k][m];
    expected_duplicates += duplicates;

    // Selection sort of the survivors, four at most
    for (int pick = 0; pick < 4; pick++) begin
      int best_engine;
      int best_slot;
      best_engine = -1;
      best_slot   = -1;
      for (int k = 0; k < 4; k++) begin
        foreach (list[k][m]) begin
          if (!removed[k][m] && (best_engine < 0 || sort_key(list[k][m], k) < sort_key(list[best_engine][best_slot], best_engine))) begin
            best_engine = k;
            best_slot   = m;
          end
        end
      end
      if (best_engine >= 0) begin
        order_engine.push_back(best_engine);
        order_slot.push_back(best_slot);
        removed[best_engine][best_slot] = 1;
      end
    end

    kept = order_engine.size();
    if (dropped) begin
      expected_dropped += kept;
    end else begin
      foreach (order_engine[i]) begin
        segment_t segment;
        segment = list[order_engine[i]][order_slot[i]];
        expected.push_back({x_saturated(segment), segment.s, segment.t, segment.chi2, segment.hits, 6'(number)});
      end
    end
  endtask

  // ==========================================================================
  // Engine drivers
  // ==========================================================================

  task automatic send_window(input int engine, input int number);
    segment_t list [$];
    list = windows[number][engine];
    repeat ($urandom_range(0, 400)) @(negedge clk);
    foreach (list[n]) begin
      logic [63:0] word;
      word = {x_local(list[n], engine), list[n].s, list[n].t, list[n].chi2, list[n].hits, 6'($urandom)};
      for (int beat = 0; beat < 4; beat++) begin
        eng_seg_valid[engine] = 1'b1;
        eng_seg_last[engine]  = beat == 3;
        eng_seg_eow[engine]   = 1'b0;
        eng_seg_data[engine]  = word[63 - 16 * beat -: 16];
        @(negedge clk);
        eng_seg_valid[engine] = 1'b0;
        if ($urandom_range(0, 3) == 0) @(negedge clk);
      end
    end
    eng_seg_valid[engine] = 1'b1;
    eng_seg_last[engine]  = 1'b0;
    eng_seg_eow[engine]   = 1'b1;
    eng_seg_data[engine]  = 16'(list.size());
    @(negedge clk);
    eng_seg_valid[engine] = 1'b0;
    eng_seg_eow[engine]   = 1'b0;
  endtask

  task automatic run_windows(input int first, input int count);
    for (int w = first; w < first + count; w++) begin
      fork
        send_window(0, w);
        send_window(1, w);
        send_window(2, w);
        send_window(3, w);
        repeat (WINDOW_CYCLES) @(negedge clk);
      join
    end
  endtask

  // ==========================================================================
  // Link monitor
  // ==========================================================================

  logic        stalled;
  logic [63:0] stalled_data;
  int          received;
  int          count_out;
  int          count_duplicates;
  int          count_dropped;

  always @(posedge clk) begin
    if (rst_n) begin
      count_out        <= count_out + int'(event_out);
      count_duplicates <= count_duplicates + int'(event_duplicate);
      count_dropped    <= count_dropped + int'(event_dropped);

      if (stalled && (!seg_valid || seg_data !== stalled_data)) begin
        $error("link word changed while stalled");
        errors++;
      end
      stalled      <= seg_valid && !seg_ready;
      stalled_data <= seg_data;

      if (seg_valid && seg_ready) begin
        if (expected.size() == 0) begin
          $error("unexpected segment %h", seg_data);
          errors++;
        end else begin
          logic [63:0] want;
          want = expected.pop_front();
          if (seg_data !== want) begin
            $error("segment %0d is %h, expected %h", received, seg_data, want);
            errors++;
          end
        end
        received++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic write_parameter(input logic [3:0] number, input logic [15:0] value);
    par_we   = 1'b1;
    par_addr = number;
    par_data = value;
    @(negedge clk);
    par_we = 1'b0;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    write_parameter(4'd10, 16'd300);
    write_parameter(4'd11, 16'd40);
    write_parameter(4'd9, 16'd2);
    dup_dx = 300;
    dup_ds = 40;

    // Random windows with a link that takes about every other word
    for (int w = 0; w < 40; w++) begin
      make_window(w % 5 == 4 ? 0 : (w % 3 == 0 ? 3 : 8), 0, w % 3 == 1);
      judge_window(w, 0);
    end
    fork
      run_windows(0, 40);
      begin
        repeat (40 * WINDOW_CYCLES + 400) begin
          seg_ready = ($urandom_range(0, 1) == 1);
          @(negedge clk);
        end
      end
    join
    seg_ready = 1'b1;
    repeat (400) @(negedge clk);

    if (count_dropped != 0) begin
      $error("segments dropped with a live link");
      errors++;
    end

    // Link stalled for four windows: two are held, two dropped
    seg_ready = 1'b0;
    for (int w = 40; w < 44; w++) make_window(6, 1, 0);
    judge_window(40, 0);
    judge_window(41, 0);
    judge_window(42, 1);
    judge_window(43, 1);
    run_windows(40, 4);
    repeat (100) @(negedge clk);
    seg_ready = 1'b1;
    repeat (100) @(negedge clk);

    // Link stalled after the first word of a window: that window and the
    // next are held, the third is dropped, and the fourth, ready after the
    // link resumes, is sent
    make_window(8, 1, 0);
    while (survivors(44) < 2) begin
      void'(windows.pop_back());
      make_window(8, 1, 0);
    end
    for (int w = 45; w < 48; w++) make_window(6, 1, 0);
    judge_window(44, 0);
    judge_window(45, 0);
    judge_window(46, 1);
    judge_window(47, 0);
    fork
      run_windows(44, 3);
      begin
        seg_ready = 1'b1;
        @(posedge clk iff seg_valid === 1'b1);
        @(negedge clk);
        seg_ready = 1'b0;
      end
    join
    repeat (100) @(negedge clk);
    seg_ready = 1'b1;
    repeat (100) @(negedge clk);
    run_windows(47, 1);
    repeat (100) @(negedge clk);

    if (expected.size() != 0) begin
      $error("%0d expected segments never sent", expected.size());
      errors++;
    end
    if (count_dropped != expected_dropped || expected_dropped == 0) begin
      $error("dropped %0d, expected %0d", count_dropped, expected_dropped);
      errors++;
    end
    if (count_duplicates != expected_duplicates) begin
      $error("duplicates %0d, expected %0d", count_duplicates, expected_duplicates);
      errors++;
    end
    if (count_out != received) begin
      $error("SEG_OUT events %0d, link transfers %0d", count_out, received);
      errors++;
    end

    $display("windows %0d segments %0d duplicates %0d dropped %0d", windows.size(), received, count_duplicates, count_dropped);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
