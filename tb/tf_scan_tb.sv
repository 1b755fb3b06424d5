// ============================================================================
// tf_scan_tb.sv
// Scan shift bench for the final netlists
// ============================================================================

`timescale 1ns / 1ps

module tf_scan_tb;

  // Chain count, lengths and inversions, written by the chain trace
  `include "tf_scan_chains.svh"

  localparam real PERIOD  = 40.0;
  localparam int  PATTERN = LONGEST + 64;
  localparam int  STREAM  = 2 * PATTERN + LONGEST;

  logic              clock;
  logic              reset_n;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clock = ~clock;

  // ==========================================================================
  // Netlist under test
  // ==========================================================================

`ifdef SCAN_LEVEL_TOP

  tf_top dut (
    .clk_main    (1'b0),
    .rst_main_n  (reset_n),
    .clk_cfg     (1'b0),
    .rst_cfg_n   (reset_n),
    .clk_test    (clock),
    .rst_test_n  (reset_n),
    .hit_valid_0 (1'b0),
    .hit_data_0  (32'd0),
    .hit_valid_1 (1'b0),
    .hit_data_1  (32'd0),
    .hit_valid_2 (1'b0),
    .hit_data_2  (32'd0),
    .hit_valid_3 (1'b0),
    .hit_data_3  (32'd0),
    .seg_valid   (),
    .seg_data    (),
    .seg_ready   (1'b0),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (12'd0),
    .cfg_wdata   (32'd0),
    .cfg_rdata   (),
    .cfg_ack     (),
    .tap_tms     (1'b1),
    .tap_tdi     (1'b0),
    .tap_tdo     (),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

`else

  tf_engine dut (
    .clk_main   (clock),
    .rst_main_n (reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .hit_valid  (1'b0),
    .hit_tick   (1'b0),
    .hit_layer  (3'd0),
    .hit_wire   (6'd0),
    .hit_time   (16'd0),
    .seg_valid  (),
    .seg_eow    (),
    .seg_last   (),
    .seg_data   (),
    .par_we     (1'b0),
    .par_addr   (4'd0),
    .par_data   (16'd0),
    .sts_req    (1'b0),
    .sts_addr   (4'd0),
    .sts_data   (),
    .sts_ack    (),
    .bist_run   (1'b0),
    .bist_done  (),
    .bist_fail  (),
    .eng_busy   (),
    .eng_clear  (1'b0)
  );

`endif

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // A pseudo-random pattern, then 0011 repeated. The 0011 part runs on for
  // the longest chain's length after its own pattern, so that every bit of
  // both patterns leaves the chains.
  logic stream [CHAINS][STREAM];

  task automatic make_streams();
    logic [31:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = (32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1))) | 32'd1;
      for (int bit_index = 0; bit_index < STREAM; bit_index++) begin
        if (bit_index < PATTERN) begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          stream[chain][bit_index] = lfsr[0];
        end else begin
          stream[chain][bit_index] = ((bit_index - PATTERN) % 4) >= 2;
        end
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  int mismatches [CHAINS];
  int first_bad  [CHAINS];

  initial begin
    int passed;
    int failed;
    logic expected;

    make_streams();
    clock     = 1'b0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    reset_n   = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
    end

    // reset pulse
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (2) @(negedge clock);

    // Bit k enters at the rising edge after falling edge k and leaves a chain
    // of length L at falling edge k + L.
    for (int edge_index = 0; edge_index <= STREAM; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= CHAIN_LENGTH[chain]) begin
          expected = stream[chain][edge_index - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_bad[chain] = edge_index - CHAIN_LENGTH[chain];
            end
            mismatches[chain]++;
          end
        end
        if (edge_index < STREAM) begin
          scan_in[chain] = stream[chain][edge_index];
        end
      end
      @(negedge clock);
    end

    // results
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d length %0d: pass", chain, CHAIN_LENGTH[chain]);
        passed++;
      end else begin
        $display("chain %0d length %0d: fail, %0d of %0d bits wrong from bit %0d of %s",
                 chain, CHAIN_LENGTH[chain], mismatches[chain], STREAM - CHAIN_LENGTH[chain] + 1,
                 first_bad[chain] < PATTERN ? first_bad[chain] : first_bad[chain] - PATTERN,
                 first_bad[chain] < PATTERN ? "the random pattern" : "0011");
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan shift: %0d chains failed", failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
