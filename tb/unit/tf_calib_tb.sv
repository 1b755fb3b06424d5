// ============================================================================
// tf_calib_tb.sv
// Unit bench of one calibration unit
// ============================================================================

`timescale 1ns/1ps

module tf_calib_tb;

  localparam logic [1:0] STREAM = 2'd2;

  logic        clk   = 1'b0;
  logic        rst_n = 1'b0;

  logic        hit_valid  = 1'b0;
  logic [31:0] hit_data   = '0;
  logic        intake_run = 1'b1;
  logic [15:0] window     = '0;
  logic        clear      = 1'b0;

  logic        cal_req    = 1'b0;
  logic        cal_we     = 1'b0;
  logic [7:0]  cal_addr   = '0;
  logic [31:0] cal_wdata  = '0;
  logic        cal_ack;
  logic [31:0] cal_rdata;

  logic        out_valid;
  logic [2:0]  out_layer;
  logic [6:0]  out_wire;
  logic [15:0] out_time;
  logic        out_parity;

  logic        event_seen;
  logic        event_stopped;
  logic        event_conflict;
  logic        event_masked;
  logic        busy;
  logic [31:0] sram_rdata;

  tf_calib #(
    .STREAM (STREAM)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .intake_run     (intake_run),
    .window         (window[3:0]),
    .clear          (clear),
    .cal_req        (cal_req),
    .cal_we         (cal_we),
    .cal_addr       (cal_addr),
    .cal_wdata      (cal_wdata),
    .cal_ack        (cal_ack),
    .cal_rdata      (cal_rdata),
    .out_valid      (out_valid),
    .out_layer      (out_layer),
    .out_wire       (out_wire),
    .out_time       (out_time),
    .out_parity     (out_parity),
    .event_seen     (event_seen),
    .event_stopped  (event_stopped),
    .event_conflict (event_conflict),
    .event_masked   (event_masked),
    .busy           (busy),
    .bist_en        (1'b0),
    .bist_req       (1'b0),
    .bist_we        (1'b0),
    .bist_addr      (8'd0),
    .bist_data      (1'b0),
    .sram_rdata     (sram_rdata)
  );

  always #3.125 clk = ~clk;

  initial begin
    #200000;
    $error("watchdog expired");
    $finish;
  end

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // The model classifies each hit at the edge that ends its first cycle in
  // the unit, with the register access, intake and window of that cycle.
  logic [31:0] model_word    [256];
  logic        model_written [256];

  typedef struct packed {
    int          cycle;
    logic [2:0]  layer;
    logic [6:0]  wire_index;
    logic [15:0] td;
    logic        parity;
  } result_t;

  result_t     expected [$];
  int          cycle;
  logic        hit_seen_valid;
  logic [31:0] hit_seen_data;

  int count_hits;
  int count_passed;
  int count_stopped;
  int count_conflict;
  int count_masked;
  int event_count_seen;
  int event_count_stopped;
  int event_count_conflict;
  int event_count_masked;
  int errors;

  initial begin
    for (int a = 0; a < 256; a++) model_written[a] = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle          <= 0;
      hit_seen_valid <= 1'b0;
    end else begin
      cycle          <= cycle + 1;
      hit_seen_valid <= hit_valid;
      hit_seen_data  <= hit_data;

      if (hit_seen_valid) begin
        logic [7:0]  address;
        logic [19:0] tc;
        result_t     result;

        address = hit_seen_data[7:0];
        count_hits++;
        if (!intake_run) begin
          count_stopped++;
        end else if (cal_req) begin
          count_conflict++;
        end else if (!model_written[address] || model_word[address][31]) begin
          count_masked++;
        end else begin
          tc                = hit_seen_data[27:8] - model_word[address][19:0];
          result.cycle      = cycle + 3;
          result.layer      = {STREAM, hit_seen_data[7]};
          result.wire_index = hit_seen_data[6:0];
          result.td         = 16'(tc - {window, 12'd0});
          result.parity     = window[0];
          expected.push_back(result);
          count_passed++;
        end
      end

      if (clear) begin
        for (int a = 0; a < 256; a++) model_written[a] = 1'b0;
      end else if (cal_req && cal_we) begin
        model_word[cal_addr]    = cal_wdata;
        model_written[cal_addr] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      if (event_seen)     event_count_seen++;
      if (event_stopped)  event_count_stopped++;
      if (event_conflict) event_count_conflict++;
      if (event_masked)   event_count_masked++;

      if (out_valid) begin
        if (expected.size() == 0) begin
          $error("unexpected output: layer %0d wire %0d td %h", out_layer, out_wire, out_time);
          errors++;
        end else begin
          result_t result;
          result = expected.pop_front();
          if (result.cycle != cycle || result.layer != out_layer || result.wire_index != out_wire
              || result.td != out_time || result.parity != out_parity) begin
            $error("output at cycle %0d: layer %0d wire %0d td %h parity %0d, expected cycle %0d layer %0d wire %0d td %h parity %0d",
                   cycle, out_layer, out_wire, out_time, out_parity,
                   result.cycle, result.layer, result.wire_index, result.td, result.parity);
            errors++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Register access, checked against the model for reads
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] want;
    want      = model_word[address];
    cal_req   = 1'b1;
    cal_we    = write;
    cal_addr  = address;
    cal_wdata = data;
    @(negedge clk);
    cal_req = 1'b0;
    while (!cal_ack) @(negedge clk);
    if (!write && model_written[address] && cal_rdata !== want) begin
      $error("read of word %h returned %h, expected %h", address, cal_rdata, want);
      errors++;
    end
  endtask

  int stopped_start;
  int stopped_sent;
  int busy_cycles;
  int spacings [3] = '{1, 3, 8};

  task automatic send_hit(input logic [7:0] address, input logic [19:0] time_count);
    hit_valid = 1'b1;
    hit_data  = {4'hA, time_count, address};
    @(negedge clk);
    hit_valid = 1'b0;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Calibration words: plain, large offset, masked, reserved bits set
    access(1'b1, 8'h05, 32'h0000_0064);
    access(1'b1, 8'h85, 32'h0001_2345);
    access(1'b1, 8'h10, 32'h8000_0000);
    access(1'b1, 8'h20, 32'h7ff0_0000);
    access(1'b1, 8'h7f, 32'h000f_ffff);
    access(1'b0, 8'h05, '0);
    access(1'b0, 8'h85, '0);
    access(1'b0, 8'h10, '0);
    access(1'b0, 8'h20, '0);

    // Back-to-back hits on written, masked and unwritten words
    send_hit(8'h05, 20'd1000);
    send_hit(8'h85, 20'd5);
    send_hit(8'h10, 20'd77);
    send_hit(8'h33, 20'd77);
    send_hit(8'h20, 20'hfffff);
    send_hit(8'h7f, 20'd0);
    window = 16'd3;
    send_hit(8'h05, 20'd13000);
    window = 16'd17;
    send_hit(8'h85, 20'h45678);
    repeat (6) @(negedge clk);

    // A register access in a hit's first cycle takes the SRAM
    hit_valid = 1'b1;
    hit_data  = {4'h0, 20'd500, 8'h05};
    @(negedge clk);
    hit_valid = 1'b0;
    access(1'b0, 8'h85, '0);
    hit_valid = 1'b1;
    hit_data  = {4'h0, 20'd600, 8'h05};
    @(negedge clk);
    hit_data  = {4'h0, 20'd700, 8'h85};
    access(1'b1, 8'h44, 32'h0000_0010);
    hit_valid = 1'b0;
    repeat (6) @(negedge clk);

    // Stopped intake
    intake_run = 1'b0;
    send_hit(8'h05, 20'd900);
    send_hit(8'h85, 20'd900);
    intake_run = 1'b1;
    send_hit(8'h05, 20'd900);
    repeat (6) @(negedge clk);

    // Hits with intake stopped leave busy low and are counted as stopped
    repeat (4) @(negedge clk);
    if (busy) begin
      $error("busy with no hit in the unit");
      errors++;
    end
    intake_run    = 1'b0;
    stopped_start = event_count_stopped;
    stopped_sent  = 0;
    busy_cycles   = 0;
    foreach (spacings[i])
      for (int n = 0; n < 48; n++) begin
        hit_valid = n % spacings[i] == 0;
        hit_data  = {4'h0, 20'($urandom), 8'($urandom_range(0, 255))};
        if (hit_valid) stopped_sent++;
        @(negedge clk);
        if (busy) busy_cycles++;
      end
    hit_valid = 1'b0;
    repeat (4) begin
      @(negedge clk);
      if (busy) busy_cycles++;
    end
    intake_run = 1'b1;
    if (busy_cycles != 0) begin
      $error("busy in %0d cycles of hits with intake stopped", busy_cycles);
      errors++;
    end
    if (event_count_stopped - stopped_start != stopped_sent) begin
      $error("%0d of %0d hits with intake stopped counted as stopped",
             event_count_stopped - stopped_start, stopped_sent);
      errors++;
    end

    // A hit with intake running raises busy
    repeat (4) @(negedge clk);
    send_hit(8'h05, 20'd2000);
    busy_cycles = 0;
    repeat (3) begin
      if (busy) busy_cycles++;
      @(negedge clk);
    end
    if (busy_cycles == 0) begin
      $error("busy not raised by a hit with intake running");
      errors++;
    end
    repeat (6) @(negedge clk);

    // BIST exit clears every written flag
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    send_hit(8'h05, 20'd1000);
    send_hit(8'h85, 20'd1000);
    repeat (6) @(negedge clk);

    // Random traffic with register accesses in flight
    for (int a = 0; a < 16; a++) access(1'b1, 8'(a * 17), $urandom & 32'h801f_ffff);
    for (int n = 0; n < 3000; n++) begin
      hit_valid  = ($urandom_range(0, 3) != 0);
      hit_data   = {4'($urandom_range(0, 15)), 20'($urandom), 8'($urandom_range(0, 15) * 17)};
      intake_run = ($urandom_range(0, 15) != 0);
      if ($urandom_range(0, 63) == 0) window = window + 16'd1;
      if ($urandom_range(0, 31) == 0) begin
        access($urandom_range(0, 1) == 1, 8'($urandom_range(0, 15) * 17), $urandom & 32'h801f_ffff);
      end else begin
        @(negedge clk);
      end
    end
    hit_valid = 1'b0;
    repeat (8) @(negedge clk);

    // Every hit ends in exactly one place
    if (expected.size() != 0) begin
      $error("%0d expected outputs missing", expected.size());
      errors++;
    end
    if (event_count_seen != count_hits || event_count_stopped != count_stopped
        || event_count_conflict != count_conflict || event_count_masked != count_masked) begin
      $error("events seen %0d stopped %0d conflict %0d masked %0d, expected %0d %0d %0d %0d",
             event_count_seen, event_count_stopped, event_count_conflict, event_count_masked,
             count_hits, count_stopped, count_conflict, count_masked);
      errors++;
    end
    if (count_conflict == 0 || count_stopped == 0 || count_masked == 0 || count_passed == 0) begin
      $error("a drop class was never reached");
      errors++;
    end
    if (busy) begin
      $error("unit still busy");
      errors++;
    end

    $display("hits %0d passed %0d stopped %0d conflict %0d masked %0d",
             count_hits, count_passed, count_stopped, count_conflict, count_masked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
