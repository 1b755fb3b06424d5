// ============================================================================
// tf_kalman_lane_tb.sv
// Bit-exact check of the Kalman lane against model vectors
// ============================================================================

module tf_kalman_lane_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int WORDS       = 19;
  localparam int MAX_UPDATES = 1024;
  localparam int LATENCY     = 22;

  string vector_file;
  int    max_gap;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    if (!$value$plusargs("gap=%d", max_gap)) max_gap = 0;
  end

  // --------------------------------------------------------------------------
  // Clock, reset and lane
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  logic         issue_valid = 1'b0;
  logic         issue_ready;
  logic [127:0] issue_record = '0;
  logic [2:0]   issue_layer = '0;
  logic [1:0]   issue_rank = '0;
  logic [2:0]   issue_cand = '0;
  logic [1:0]   issue_hit_valid = '0;
  logic [11:0]  issue_hit_wire = '0;
  logic [31:0]  issue_hit_time = '0;
  logic [15:0]  vdrift = '0;
  logic [15:0]  v_hit = '0;
  logic [11:0]  miss_pen = '0;
  logic         child_valid;
  logic [127:0] child_record;
  logic [15:0]  child_key;
  logic [2:0]   child_cand;
  logic         child_last;

  tf_kalman_lane dut (.*);

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [127:0] vectors [WORDS * MAX_UPDATES];
  int           updates;

  function automatic logic [127:0] field(int update, int word);
    return vectors[WORDS * update + word];
  endfunction

  initial begin
    for (int i = 0; i < WORDS * MAX_UPDATES; i++) vectors[i] = '1;
    $readmemh(vector_file, vectors);
    updates = 0;
    while (updates < MAX_UPDATES && field(updates, 1) != '1) updates++;
    if (updates == 0) $fatal(1, "no updates read from %s", vector_file);
  end

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  typedef struct {
    logic [127:0] record;
    logic [15:0]  key;
    logic [2:0]   cand;
    logic         last;
    int           cycle;
    int           update;
  } expected_t;

  expected_t expected [$];
  int        passed = 0;
  int        failed = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Outputs are registered, so they are read at the falling edge.
  always @(negedge clk) begin
    if (rst_n && child_valid) begin
      if (expected.size() == 0) begin
        check(0, "child with none expected");
      end else begin
        expected_t want;
        want = expected.pop_front();
        check(child_record == want.record,
              $sformatf("update %0d record %h, expected %h", want.update, child_record, want.record));
        check(child_key == want.key,
              $sformatf("update %0d key %h, expected %h", want.update, child_key, want.key));
        check(child_cand == want.cand && child_last == want.last,
              $sformatf("update %0d cand/last %0d/%0d, expected %0d/%0d",
                        want.update, child_cand, child_last, want.cand, want.last));
        check(cycle == want.cycle,
              $sformatf("update %0d child in cycle %0d, expected %0d", want.update, cycle, want.cycle));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------

  task automatic scramble_inputs();
    issue_record    = {$urandom, $urandom, $urandom, $urandom};
    issue_layer     = 3'($urandom);
    issue_rank      = 2'($urandom);
    issue_cand      = 3'($urandom);
    issue_hit_valid = 2'($urandom);
    issue_hit_wire  = 12'($urandom);
    issue_hit_time  = $urandom;
  endtask

  task automatic wait_idle();
    while (expected.size() != 0) @(negedge clk);
  endtask

  task automatic issue(int n);
    int count;
    int last_issue;

    issue_record    = field(n, 0);
    issue_layer     = 3'(field(n, 1));
    issue_rank      = 2'(field(n, 2));
    issue_cand      = 3'(field(n, 3));
    issue_hit_valid = 2'(field(n, 4));
    issue_hit_wire  = 12'(field(n, 5));
    issue_hit_time  = 32'(field(n, 6));
    issue_valid     = 1'b1;

    while (!issue_ready) @(negedge clk);

    count = int'(field(n, 10));
    for (int k = 0; k < count; k++) begin
      expected_t want;
      want.record = field(n, 11 + k);
      want.key    = 16'(field(n, 15 + k));
      want.cand   = issue_cand;
      want.last   = (k == count - 1);
      want.cycle  = cycle + LATENCY - (count - 1 - k);
      want.update = n;
      expected.push_back(want);
    end

    @(negedge clk);
    issue_valid = 1'b0;
    scramble_inputs();
    last_issue = cycle - 1;

    // The lane must take the next update four cycles after this one.
    while (cycle < last_issue + 4) begin
      check(!issue_ready, "issue_ready within four cycles of an issue");
      @(negedge clk);
    end
    check(issue_ready, "issue_ready low four cycles after an issue");
  endtask

  initial begin
    scramble_inputs();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int n = 0; n < updates; n++) begin
      logic [15:0] next_vdrift;
      logic [15:0] next_v_hit;
      logic [11:0] next_miss_pen;

      next_vdrift   = 16'(field(n, 7));
      next_v_hit    = 16'(field(n, 8));
      next_miss_pen = 12'(field(n, 9));

      // Parameters change only while the lane is empty.
      if (n == 0 || next_vdrift != vdrift || next_v_hit != v_hit || next_miss_pen != miss_pen) begin
        wait_idle();
        vdrift   = next_vdrift;
        v_hit    = next_v_hit;
        miss_pen = next_miss_pen;
        @(negedge clk);
      end

      if (max_gap > 0) begin
        repeat ($urandom_range(max_gap)) @(negedge clk);
      end
      issue(n);
    end

    wait_idle();
    repeat (LATENCY + 4) @(negedge clk);

    $display("%s: %0d updates, gap up to %0d", vector_file, updates, max_gap);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "lane check failed");
    $finish;
  end

  initial begin
    #50_000_000;
    $fatal(1, "timeout");
  end

endmodule
