// ============================================================================
// tf_clk_rst_tb.sv
// Unit bench of clock roots, engine gates and resets
// ============================================================================

`timescale 1ns/1ps

module tf_clk_rst_tb;

  logic       clk_main    = 1'b0;
  logic       clk_cfg     = 1'b0;
  logic       clk_test    = 1'b0;
  logic       rst_main_n  = 1'b0;
  logic       rst_cfg_n   = 1'b0;
  logic       rst_test_n  = 1'b0;
  logic       test_mode   = 1'b0;
  logic       scan_en     = 1'b0;
  logic [3:0] engine_open = 4'h0;

  logic       clk_main_root;
  logic       clk_cfg_root;
  logic       clk_test_root;
  logic [3:0] engine_clk;
  logic [3:0] engine_gate_open;
  logic       rst_north_sync_n;
  logic [3:0] link_rst_n;
  logic       rst_cfg_sync_n;
  logic       rst_test_sync_n;

  tf_clk_rst dut (
    .clk_main         (clk_main),
    .clk_cfg          (clk_cfg),
    .clk_test         (clk_test),
    .rst_main_n       (rst_main_n),
    .rst_cfg_n        (rst_cfg_n),
    .rst_test_n       (rst_test_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .engine_open      (engine_open),
    .clk_main_root    (clk_main_root),
    .clk_cfg_root     (clk_cfg_root),
    .clk_test_root    (clk_test_root),
    .engine_clk       (engine_clk),
    .engine_gate_open (engine_gate_open),
    .rst_north_sync_n (rst_north_sync_n),
    .link_rst_n       (link_rst_n),
    .rst_cfg_sync_n   (rst_cfg_sync_n),
    .rst_test_sync_n  (rst_test_sync_n)
  );

  always #3.125 clk_main = ~clk_main;
  always #12.5  clk_cfg  = ~clk_cfg;
  always #20    clk_test = ~clk_test;

  initial begin
    #100000;
    $error("watchdog expired");
    $finish;
  end

  // ==========================================================================
  // Edge counters
  // ==========================================================================

  int engine_edges [4] = '{0, 0, 0, 0};
  int main_edges = 0;
  int cfg_edges  = 0;
  int test_edges = 0;

  for (genvar k = 0; k < 4; k++) begin : g_count
    always @(posedge engine_clk[k]) begin
      engine_edges[k]++;
      if (clk_main_root !== 1'b1) $error("engine %0d edge without a root edge", k);
    end
  end

  always @(posedge clk_main_root) main_edges++;
  always @(posedge clk_cfg_root)  cfg_edges++;
  always @(posedge clk_test_root) test_edges++;

  // Counts the engine edges over a number of clk_main_root cycles
  task automatic expect_engine_edges(input int cycles, input int expected [4]);
    int first [4];
    for (int k = 0; k < 4; k++) first[k] = engine_edges[k];
    repeat (cycles) @(negedge clk_main_root);
    for (int k = 0; k < 4; k++) begin
      if (engine_edges[k] - first[k] != expected[k]) begin
        $error("engine %0d: %0d edges in %0d cycles, expected %0d",
               k, engine_edges[k] - first[k], cycles, expected[k]);
      end
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int edges_before;
  int main_count;
  int cfg_count;

  initial begin
    // Every gate runs while the main reset is asserted
    repeat (2) @(negedge clk_main_root);
    expect_engine_edges(10, '{10, 10, 10, 10});
    if (rst_north_sync_n || link_rst_n != 4'h0 || rst_cfg_sync_n || rst_test_sync_n) $error("reset released early");
    if (engine_gate_open != 4'hF) $error("gate enables %b during reset", engine_gate_open);

    // Both strips release after two edges, then 16 cycles of warm-up
    rst_main_n = 1'b1;
    edges_before = engine_edges[0];
    @(posedge clk_main);
    #0.1;
    if (rst_north_sync_n || link_rst_n != 4'h0) $error("main reset released after one edge");
    @(posedge clk_main);
    #0.1;
    if (!rst_north_sync_n) $error("north reset not released after two edges");
    if (link_rst_n != 4'hF) $error("link resets %b after two edges", link_rst_n);
    repeat (40) @(negedge clk_main_root);
    if (engine_edges[0] - edges_before < 18) $error("warm-up of %0d cycles", engine_edges[0] - edges_before - 2);
    if (engine_edges[0] - edges_before > 20) $error("gate still open after warm-up");
    expect_engine_edges(20, '{0, 0, 0, 0});

    rst_cfg_n = 1'b1;
    @(posedge clk_cfg);
    #0.1;
    if (rst_cfg_sync_n) $error("cfg reset released after one edge");
    @(posedge clk_cfg);
    #0.1;
    if (!rst_cfg_sync_n) $error("cfg reset not released after two edges");

    rst_test_n = 1'b1;
    @(posedge clk_test);
    #0.1;
    if (rst_test_sync_n) $error("test reset released after one edge");
    @(posedge clk_test);
    #0.1;
    if (!rst_test_sync_n) $error("test reset not released after two edges");
    @(negedge clk_main_root);

    // Each engine opens on its own request, one cycle later
    @(negedge clk_main_root);
    engine_open = 4'b0100;
    expect_engine_edges(10, '{0, 0, 9, 0});
    engine_open = 4'b0000;
    expect_engine_edges(10, '{0, 0, 1, 0});
    engine_open = 4'b1001;
    expect_engine_edges(10, '{9, 0, 0, 9});
    engine_open = 4'b0000;
    expect_engine_edges(10, '{1, 0, 0, 1});

    // Every request at once, and the enables follow one cycle later
    engine_open = 4'hF;
    @(negedge clk_main_root);
    if (engine_gate_open != 4'hF) $error("gate enables %b one cycle after the requests", engine_gate_open);
    expect_engine_edges(9, '{9, 9, 9, 9});
    engine_open = 4'h0;
    expect_engine_edges(10, '{1, 1, 1, 1});

    // Only the main reset reopens the gates
    rst_cfg_n  = 1'b0;
    rst_test_n = 1'b0;
    expect_engine_edges(10, '{0, 0, 0, 0});
    rst_cfg_n  = 1'b1;
    rst_test_n = 1'b1;
    #2;
    rst_main_n = 1'b0;
    #1;
    if (rst_north_sync_n || link_rst_n != 4'h0) $error("main reset assertion not immediate");
    expect_engine_edges(10, '{10, 10, 10, 10});
    rst_main_n = 1'b1;
    repeat (40) @(negedge clk_main_root);
    expect_engine_edges(10, '{0, 0, 0, 0});

    // Scan enable alone opens every gate at once through the test pin
    scan_en = 1'b1;
    expect_engine_edges(10, '{10, 10, 10, 10});
    scan_en = 1'b0;
    expect_engine_edges(10, '{1, 1, 1, 1});

    // Test mode puts clk_test on both roots and passes the reset pins through
    // The plain multiplexer can cut a pulse when it switches, so count after it settles
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #100;
    main_count = main_edges;
    cfg_count  = cfg_edges;
    #2000;
    if (main_edges - main_count != 50) $error("main root in test mode: %0d edges", main_edges - main_count);
    if (cfg_edges - cfg_count != 50) $error("cfg root in test mode: %0d edges", cfg_edges - cfg_count);
    @(negedge clk_main_root);
    expect_engine_edges(8, '{8, 8, 8, 8});
    rst_main_n = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_test_n = 1'b0;
    #1;
    if (rst_north_sync_n || link_rst_n != 4'h0 || rst_cfg_sync_n || rst_test_sync_n) $error("bypass did not assert");
    rst_main_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_test_n = 1'b1;
    #1;
    if (!rst_north_sync_n || link_rst_n != 4'hF || !rst_cfg_sync_n || !rst_test_sync_n) $error("bypass did not release at once");

    // Back to functional clocks
    test_mode = 1'b0;
    scan_en   = 1'b0;
    #100;
    main_count = main_edges;
    cfg_count  = cfg_edges;
    #1000;
    if (main_edges - main_count != 160) $error("main root: %0d edges", main_edges - main_count);
    if (cfg_edges - cfg_count != 40) $error("cfg root: %0d edges", cfg_edges - cfg_count);
    if (test_edges == 0) $error("clk_test_root never toggled");

    $display("BENCH PASS");
    $finish;
  end

endmodule
