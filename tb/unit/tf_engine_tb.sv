// ============================================================================
// tf_engine_tb.sv
// Unit bench of the fitting engine
// ============================================================================

`timescale 1ns/1ps

module tf_engine_tb;

  localparam realtime PERIOD        = 6.25ns;
  localparam int      WINDOW_CYCLES = 512;
  localparam int      SLOTS         = 256;
  localparam int      DENSE_WINDOWS = 8;
  localparam int      DENSE_SEEDS   = 13;

  // status words
  localparam logic [3:0] STS_STATE         = 4'd0;
  localparam logic [3:0] STS_WINDOW        = 4'd1;
  localparam logic [3:0] STS_UPDATES_LO    = 4'd2;
  localparam logic [3:0] STS_LANE_CYC_LO   = 4'd4;
  localparam logic [3:0] STS_CANDIDATES    = 4'd6;
  localparam logic [3:0] STS_CAND_DROPPED  = 4'd7;
  localparam logic [3:0] STS_HITS_ACCEPTED = 4'd8;
  localparam logic [3:0] STS_HITS_REPEATED = 4'd9;
  localparam logic [3:0] STS_ROAD_EXTRA    = 4'd10;
  localparam logic [3:0] STS_WINDOWS_LATE  = 4'd11;
  localparam logic [3:0] STS_SEGMENTS      = 4'd12;
  localparam logic [3:0] STS_SEG_REJECTED  = 4'd13;
  localparam logic [3:0] STS_SLOTS_FREE    = 4'd14;

  localparam logic [3:0] PAR_CAND_MAX      = 4'd9;

  // ==========================================================================
  // Track window
  // ==========================================================================

  // One straight track (x = 6284 pu at layer 0, slope 75 pu per layer) and
  // four isolated noise hits, as {layer, wire, td}. The expected segment is
  // the reference model's engine fit of exactly these hits in window 0.
  localparam int TRACK_HITS = 12;

  localparam logic [24:0] TRACK [TRACK_HITS] = '{
    {3'd0, 6'd12, 16'd225},
    {3'd0, 6'd30, 16'd200},
    {3'd1, 6'd11, 16'd414},
    {3'd2, 6'd12, 16'd68},
    {3'd3, 6'd12, 16'd284},
    {3'd3, 6'd22, 16'd150},
    {3'd4, 6'd12, 16'd355},
    {3'd5, 6'd2,  16'd300},
    {3'd5, 6'd12, 16'd9},
    {3'd6, 6'd13, 16'd343},
    {3'd6, 6'd33, 16'd90},
    {3'd7, 6'd12, 16'd296}
  };

  localparam logic [63:0] TRACK_SEGMENT    = 64'h188c_04b0_0080_0a00;
  localparam int          TRACK_UPDATES    = 40;
  localparam int          TRACK_CANDIDATES = 2;

  // ==========================================================================
  // Dense windows
  // ==========================================================================

  // Every wire from 4 to 16 on every layer, so that layer 0 gives 13 seeds and
  // every road holds three hits. Dense window w is window 2 + w, and its
  // segments are the reference model's engine fit of the same hits.
  localparam int DENSE_ROAD_EXTRA = 1481;

  localparam logic [63:0] DENSE_SEGMENTS [DENSE_WINDOWS][8] = '{
    '{64'h0976_001f_f680_e602, 64'h0a85_ffff_f880_d202, 64'h0c84_ffff_fc40_d602, 64'h0e84_fff0_0000_ce02, 64'h1085_fff0_0400_ca02, 64'h1285_fff0_07c0_ce02, 64'h1485_fff0_0b80_d202, 64'h1777_0000_1100_ce02},
    '{64'h0977_001f_fd80_e603, 64'h0a85_ffff_ff80_ce03, 64'h0c85_fff0_0340_d203, 64'h0f77_0000_08c0_ce03, 64'h1084_fff0_0ac0_d603, 64'h1283_fff0_0ec0_ca03, 64'h156d_0080_1400_a203, 64'h1770_0060_19c1_7e03},
    '{64'h0977_0010_0480_de04, 64'h0a83_fff0_0680_ca04, 64'h0c85_fff0_0a40_ce04, 64'h0e85_fff0_0e00_ce04, 64'h116e_0070_1380_aa04, 64'h1370_0060_1901_7a04, 64'h156d_0060_1d81_9a04, 64'h1770_0050_2201_8a04},
    '{64'h0977_0000_0b40_ce05, 64'h0a84_fff0_0d40_d605, 64'h0d6e_0080_12c0_9e05, 64'h0f6f_0040_1801_7605, 64'h108c_ffe0_1a81_9a05, 64'h1371_0050_2141_8a05, 64'h155c_0080_2780_ce05, 64'h1685_ffff_e940_ce05},
    '{64'h0976_0010_1240_e606, 64'h0a7d_0050_12c0_ce06, 64'h0d6d_0050_1c41_a206, 64'h0f6a_0060_20c1_7e06, 64'h115c_0080_2700_ce06, 64'h1377_000f_ea40_ce06, 64'h1484_ffff_ec40_d606, 64'h1683_ffff_f040_ca06},
    '{64'h0970_0060_1b01_7e07, 64'h0b6a_0060_2041_8207, 64'h0d5b_0080_2680_c207, 64'h0e83_ffff_e800_ca07, 64'h1085_ffff_ebc0_ce07, 64'h1285_ffff_ef80_ce07, 64'h1485_ffff_f340_d207, 64'h1684_ffff_f700_d607},
    '{64'h095c_0080_2580_ce08, 64'h0a85_ffff_e740_ce08, 64'h0c85_ffff_eb00_d208, 64'h0e84_ffff_eec0_d608, 64'h1084_ffff_f280_ce08, 64'h1285_ffff_f680_ca08, 64'h1485_ffff_fa40_ce08, 64'h1685_ffff_fe00_d208},
    '{64'h0977_001f_ec40_e209, 64'h0a85_ffff_ee40_ca09, 64'h0c85_ffff_f200_ce09, 64'h0e85_ffff_f5c0_d209, 64'h1084_ffff_f980_d609, 64'h1284_ffff_fd40_ce09, 64'h1485_fff0_0140_ca09, 64'h1685_fff0_0500_ce09}
  };

  // ==========================================================================
  // Limit windows
  // ==========================================================================

  // Window 2 of engine 0 in the second phase of the top-level overflow run:
  // nine seeds, of which eight are fitted with two hits in every road, so the
  // window needs the full 208 updates. It is sent in four windows back to
  // back, and each must be fitted and sent before the next tick. The segments
  // are the reference model's engine fit, with the window number left out.
  localparam int LIMIT_WINDOWS = 4;

  localparam int LIMIT_HITS = 72;

  localparam logic [24:0] LIMIT [LIMIT_HITS] = '{
    {3'd0, 6'd5, 16'd1068}, {3'd0, 6'd6, 16'd1279}, {3'd0, 6'd11, 16'd2535}, {3'd0, 6'd12, 16'd931},
    {3'd0, 6'd17, 16'd3134}, {3'd0, 6'd18, 16'd742}, {3'd0, 6'd23, 16'd2635}, {3'd0, 6'd24, 16'd1607},
    {3'd0, 6'd29, 16'd908}, {3'd1, 6'd4, 16'd1195}, {3'd1, 6'd5, 16'd1405}, {3'd1, 6'd10, 16'd2526},
    {3'd1, 6'd11, 16'd922}, {3'd1, 6'd16, 16'd3295}, {3'd1, 6'd17, 16'd904}, {3'd1, 6'd22, 16'd2496},
    {3'd1, 6'd23, 16'd1468}, {3'd1, 6'd28, 16'd1004}, {3'd2, 6'd5, 16'd1062}, {3'd2, 6'd6, 16'd1272},
    {3'd2, 6'd11, 16'd2527}, {3'd2, 6'd12, 16'd923}, {3'd2, 6'd17, 16'd3106}, {3'd2, 6'd18, 16'd714},
    {3'd2, 6'd23, 16'd2639}, {3'd2, 6'd24, 16'd1611}, {3'd2, 6'd29, 16'd918}, {3'd3, 6'd4, 16'd1202},
    {3'd3, 6'd5, 16'd1412}, {3'd3, 6'd10, 16'd2534}, {3'd3, 6'd11, 16'd930}, {3'd3, 6'd16, 16'd3323},
    {3'd3, 6'd17, 16'd932}, {3'd3, 6'd22, 16'd2492}, {3'd3, 6'd23, 16'd1464}, {3'd3, 6'd28, 16'd994},
    {3'd4, 6'd5, 16'd1055}, {3'd4, 6'd6, 16'd1265}, {3'd4, 6'd11, 16'd2518}, {3'd4, 6'd12, 16'd915},
    {3'd4, 6'd17, 16'd3078}, {3'd4, 6'd18, 16'd687}, {3'd4, 6'd23, 16'd2643}, {3'd4, 6'd24, 16'd1615},
    {3'd4, 6'd29, 16'd928}, {3'd5, 6'd4, 16'd1208}, {3'd5, 6'd5, 16'd1419}, {3'd5, 6'd10, 16'd2542},
    {3'd5, 6'd11, 16'd939}, {3'd5, 6'd16, 16'd3351}, {3'd5, 6'd17, 16'd960}, {3'd5, 6'd22, 16'd2488},
    {3'd5, 6'd23, 16'd1460}, {3'd5, 6'd28, 16'd984}, {3'd6, 6'd5, 16'd1048}, {3'd6, 6'd6, 16'd1258},
    {3'd6, 6'd11, 16'd2510}, {3'd6, 6'd12, 16'd906}, {3'd6, 6'd17, 16'd3050}, {3'd6, 6'd18, 16'd659},
    {3'd6, 6'd23, 16'd2647}, {3'd6, 6'd24, 16'd1619}, {3'd6, 6'd29, 16'd939}, {3'd7, 6'd4, 16'd1215},
    {3'd7, 6'd5, 16'd1426}, {3'd7, 6'd10, 16'd2551}, {3'd7, 6'd11, 16'd947}, {3'd7, 6'd16, 16'd3379},
    {3'd7, 6'd17, 16'd988}, {3'd7, 6'd22, 16'd2484}, {3'd7, 6'd23, 16'd1456}, {3'd7, 6'd28, 16'd974}
  };

  localparam int LIMIT_UPDATES = 208;

  localparam logic [63:0] LIMIT_SEGMENTS [8] = '{
    64'h0a9f_0020_7380_0202, 64'h0c9f_0020_8f00_0202, 64'h167d_0021_2b00_0202, 64'h187d_0020_5900_0202,
    64'h22a7_0071_83c0_0202, 64'h24a7_0070_4a80_0202, 64'h2e5d_fff1_3040_0602, 64'h306a_fff0_acc0_0202
  };

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        rst_main_n = 1'b1;

  logic        hit_valid  = 1'b0;
  logic        hit_tick   = 1'b0;
  logic [2:0]  hit_layer  = '0;
  logic [5:0]  hit_wire   = '0;
  logic [15:0] hit_time   = '0;

  logic        seg_valid;
  logic        seg_eow;
  logic        seg_last;
  logic [15:0] seg_data;

  logic        par_we     = 1'b0;
  logic [3:0]  par_addr   = '0;
  logic [15:0] par_data   = '0;

  logic        sts_req    = 1'b0;
  logic [3:0]  sts_addr   = '0;
  logic [15:0] sts_data;
  logic        sts_ack;

  logic        bist_done;
  logic        bist_fail;
  logic        eng_busy;
  logic [3:0]  scan_out;

  tf_engine #(
    .LANES (2)
  ) dut (
    .clk_main   (clk),
    .rst_main_n (rst_main_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .hit_valid  (hit_valid),
    .hit_tick   (hit_tick),
    .hit_layer  (hit_layer),
    .hit_wire   (hit_wire),
    .hit_time   (hit_time),
    .seg_valid  (seg_valid),
    .seg_eow    (seg_eow),
    .seg_last   (seg_last),
    .seg_data   (seg_data),
    .par_we     (par_we),
    .par_addr   (par_addr),
    .par_data   (par_data),
    .sts_req    (sts_req),
    .sts_addr   (sts_addr),
    .sts_data   (sts_data),
    .sts_ack    (sts_ack),
    .bist_run   (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .eng_busy   (eng_busy),
    .eng_clear  (1'b0)
  );

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;

  initial begin
    #(40 * WINDOW_CYCLES * PERIOD);
    $error("watchdog expired");
    $finish;
  end

  // ==========================================================================
  // Segment beats
  // ==========================================================================

  // Outputs are judged only once the engine's reset has acted.
  logic        judged         = 1'b0;
  logic [63:0] beat_word;
  int          beat_index     = 0;
  logic [63:0] segments [$];
  int          eow_seen       = 0;
  int          eow_segments   = 0;

  always @(posedge clk) begin
    if (judged && seg_valid) begin
      if (seg_eow) begin
        if (beat_index != 0) begin
          $error("end-of-window beat inside a segment");
          errors++;
        end
        eow_segments = int'(seg_data);
        eow_seen++;
      end else begin
        beat_word  = {beat_word[47:0], seg_data};
        beat_index = beat_index + 1;
        if (seg_last != (beat_index == 4)) begin
          $error("seg_last on beat %0d", beat_index);
          errors++;
        end
        if (beat_index == 4) begin
          segments.push_back(beat_word);
          beat_index = 0;
        end
      end
    end
  end

  // ==========================================================================
  // Tasks
  // ==========================================================================

  int cycle_in_window = 0;

  always @(posedge clk) cycle_in_window <= cycle_in_window + 1;

  task automatic send_hit(input logic [2:0] layer, input logic [5:0] wire_index,
                          input logic [15:0] td);
    @(negedge clk);
    hit_valid = 1'b1;
    hit_tick  = 1'b0;
    hit_layer = layer;
    hit_wire  = wire_index;
    hit_time  = td;
    @(negedge clk);
    hit_valid = 1'b0;
  endtask

  // The tick goes out when the window's cycles are over.
  task automatic close_window(input int cycles = WINDOW_CYCLES);
    while (cycle_in_window < cycles - 2) @(negedge clk);
    @(negedge clk);
    hit_valid = 1'b1;
    hit_tick  = 1'b1;
    @(negedge clk);
    hit_valid = 1'b0;
    hit_tick  = 1'b0;
    cycle_in_window = 0;
  endtask

  task automatic read_status(input logic [3:0] address, output int value);
    @(negedge clk);
    sts_req  = 1'b1;
    sts_addr = address;
    @(negedge clk);
    sts_req  = 1'b0;
    while (!sts_ack) @(negedge clk);
    value = int'(sts_data);
  endtask

  task automatic expect_status(input logic [3:0] address, input int expected, input string name);
    int value;
    read_status(address, value);
    if (value != expected) begin
      $error("%s: %0d, expected %0d", name, value, expected);
      errors++;
    end
  endtask

  task automatic wait_eow(input int count);
    int limit;
    limit = 0;
    while (eow_seen < count && limit < 2 * WINDOW_CYCLES) begin
      @(negedge clk);
      limit++;
    end
    if (eow_seen < count) begin
      $error("no end-of-window beat for window %0d", count - 1);
      errors++;
    end
  endtask

  function automatic logic [15:0] dense_time(input int window, input int layer, input int wire_index);
    return 16'((17 * layer + 29 * wire_index + 53 * window) % 450);
  endfunction

  task automatic send_dense(input int window);
    for (int layer = 0; layer < 8; layer++) begin
      for (int j = 4; j <= 16; j++) begin
        send_hit(3'(layer), 6'(j), dense_time(window, layer, j));
      end
    end
  endtask

  task automatic send_limit();
    for (int i = 0; i < LIMIT_HITS; i++) begin
      send_hit(LIMIT[i][24:22], LIMIT[i][21:16], LIMIT[i][15:0]);
    end
  endtask

  task automatic write_parameter(input logic [3:0] number, input logic [15:0] value);
    @(negedge clk);
    par_we   = 1'b1;
    par_addr = number;
    par_data = value;
    @(negedge clk);
    par_we   = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int value;
    int first;
    int updates;
    int lane_cycles;
    int candidates;
    int dropped;

    // The reset falls before the first edge, so that every asynchronous reset
    // acts even from a random start state.
    #1;
    rst_main_n = 1'b0;
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_main_n = 1'b1;
    repeat (4) @(negedge clk);
    judged          = 1'b1;
    cycle_in_window = 0;

    // window 0: one track with noise
    for (int i = 0; i < TRACK_HITS; i++) begin
      send_hit(TRACK[i][24:22], TRACK[i][21:16], TRACK[i][15:0]);
    end
    close_window();

    // window 1 fills with a repeated hit while window 0 is fitted
    send_hit(3'd2, 6'd5, 16'd100);
    send_hit(3'd2, 6'd5, 16'd120);
    wait_eow(1);

    if (segments.size() != 1) begin
      $error("window 0: %0d segments, expected 1", segments.size());
      errors++;
    end else if (segments[0] !== TRACK_SEGMENT) begin
      $error("window 0: segment %h, expected %h", segments[0], TRACK_SEGMENT);
      errors++;
    end
    if (eow_segments != 1) begin
      $error("window 0: end-of-window count %0d, expected 1", eow_segments);
      errors++;
    end

    expect_status(STS_SLOTS_FREE,    SLOTS,                "window 0 SLOTS_FREE");
    expect_status(STS_CANDIDATES,    TRACK_CANDIDATES,     "window 0 CANDIDATES");
    expect_status(STS_UPDATES_LO,    TRACK_UPDATES,        "window 0 UPDATES_LO");
    expect_status(STS_LANE_CYC_LO,   4 * TRACK_UPDATES,    "window 0 LANE_CYC_LO");
    expect_status(STS_SEGMENTS,      1,                    "window 0 SEGMENTS");
    expect_status(STS_SEG_REJECTED,  1,                    "window 0 SEG_REJECTED");
    expect_status(STS_ROAD_EXTRA,    0,                    "window 0 ROAD_EXTRA");
    expect_status(STS_WINDOWS_LATE,  0,                    "window 0 WINDOWS_LATE");
    expect_status(STS_HITS_ACCEPTED, TRACK_HITS + 1,       "window 0 HITS_ACCEPTED");
    expect_status(STS_HITS_REPEATED, 1,                    "window 0 HITS_REPEATED");
    expect_status(STS_WINDOW,        1,                    "window 0 WINDOW");
    close_window();
    wait_eow(2);

    // windows 2 to 9: the candidate limit, slots all back after each
    for (int w = 0; w < DENSE_WINDOWS; w++) begin
      send_dense(w);
      first = segments.size();
      close_window();
      wait_eow(3 + w);
      if (segments.size() - first != 8 || eow_segments != 8) begin
        $error("dense window %0d: %0d segments, end-of-window count %0d, expected 8",
               w, segments.size() - first, eow_segments);
        errors++;
      end else begin
        for (int k = 0; k < 8; k++) begin
          if (segments[first + k] !== DENSE_SEGMENTS[w][k]) begin
            $error("dense window %0d segment %0d: %h, expected %h",
                   w, k, segments[first + k], DENSE_SEGMENTS[w][k]);
            errors++;
          end
        end
      end
      expect_status(STS_SLOTS_FREE, SLOTS, $sformatf("dense window %0d SLOTS_FREE", w));
    end
    expect_status(STS_WINDOWS_LATE, 0, "dense WINDOWS_LATE");
    expect_status(STS_ROAD_EXTRA, DENSE_ROAD_EXTRA, "dense ROAD_EXTRA");

    // window 10: two candidates only
    write_parameter(PAR_CAND_MAX, 16'd2);
    send_dense(0);
    close_window();
    wait_eow(3 + DENSE_WINDOWS);
    if (eow_segments != 2) begin
      $error("CAND_MAX 2: end-of-window count %0d, expected 2", eow_segments);
      errors++;
    end
    write_parameter(PAR_CAND_MAX, 16'd8);

    // window 11 is cut short by a tick 300 cycles into its fit, so its
    // candidates are retired as they stand
    send_dense(1);
    close_window();
    close_window(300);
    wait_eow(5 + DENSE_WINDOWS);
    expect_status(STS_WINDOWS_LATE, 1, "cut window WINDOWS_LATE");
    close_window();
    wait_eow(6 + DENSE_WINDOWS);
    expect_status(STS_SLOTS_FREE, SLOTS, "cut window SLOTS_FREE");

    read_status(STS_CANDIDATES, candidates);
    read_status(STS_CAND_DROPPED, dropped);
    read_status(STS_UPDATES_LO, updates);
    read_status(STS_LANE_CYC_LO, lane_cycles);
    if (candidates != TRACK_CANDIDATES + 8 * (DENSE_WINDOWS + 1) + 2) begin
      $error("CANDIDATES %0d, expected %0d", candidates, TRACK_CANDIDATES + 8 * (DENSE_WINDOWS + 1) + 2);
      errors++;
    end
    if (dropped != (DENSE_SEEDS - 8) * (DENSE_WINDOWS + 1) + DENSE_SEEDS - 2) begin
      $error("CAND_DROPPED %0d, expected %0d", dropped,
             (DENSE_SEEDS - 8) * (DENSE_WINDOWS + 1) + DENSE_SEEDS - 2);
      errors++;
    end
    if (lane_cycles != 4 * updates) begin
      $error("LANE_CYC_LO %0d for %0d updates", lane_cycles, updates);
      errors++;
    end

    // windows 14 to 17: the limit window back to back
    first = segments.size();
    read_status(STS_UPDATES_LO, updates);
    for (int w = 0; w < LIMIT_WINDOWS; w++) begin
      send_limit();
      close_window();
      if (eow_seen != 14 + w) begin
        $error("limit window %0d: %0d end-of-window beats at the next tick, expected %0d",
               w, eow_seen, 14 + w);
        errors++;
      end
    end
    close_window();
    wait_eow(14 + LIMIT_WINDOWS);
    if (segments.size() - first != 8 * LIMIT_WINDOWS) begin
      $error("limit windows: %0d segments, expected %0d", segments.size() - first, 8 * LIMIT_WINDOWS);
      errors++;
    end else begin
      for (int w = 0; w < LIMIT_WINDOWS; w++) begin
        for (int k = 0; k < 8; k++) begin
          if (segments[first + 8 * w + k] !== {LIMIT_SEGMENTS[k][63:6], 6'(14 + w)}) begin
            $error("limit window %0d segment %0d: %h, expected %h", w, k,
                   segments[first + 8 * w + k], {LIMIT_SEGMENTS[k][63:6], 6'(14 + w)});
            errors++;
          end
        end
      end
    end
    expect_status(STS_UPDATES_LO, (updates + LIMIT_WINDOWS * LIMIT_UPDATES) % 65536, "limit UPDATES_LO");
    expect_status(STS_WINDOWS_LATE, 1, "limit WINDOWS_LATE");

    expect_status(STS_SLOTS_FREE, SLOTS, "final SLOTS_FREE");
    read_status(STS_STATE, value);
    if (value[0]) begin
      $error("engine still busy at the end");
      errors++;
    end
    if (scan_out !== 4'd0 || bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      $error("idle outputs not low");
      errors++;
    end

    $display("updates %0d, lane cycles %0d", updates, lane_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
