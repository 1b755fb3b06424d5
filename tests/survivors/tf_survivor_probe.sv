// ============================================================================
// tf_survivor_probe.sv
// Output trace and SRAM rule arming on the top bench
// ============================================================================

`timescale 1ns/1ps

module tf_survivor_probe (
  input logic        clk_main,
  input logic        rst_main_n,
  input logic        test_mode,
  input logic        scan_en,
  input logic        seg_valid,
  input logic [63:0] seg_data,
  input logic [31:0] cfg_rdata,
  input logic        cfg_ack,
  input logic        tap_tdo,
  input logic [19:0] scan_out
);

  import tf_survivor_pkg::*;

  // ==========================================================================
  // Output trace
  // ==========================================================================

  // +trace_outputs=FILE writes every output port to FILE at each rising edge
  // of clk_main, from the first edge that finds rst_main_n asserted. $fstrobe
  // takes the values at the end of the time step, so the order in which the
  // edge's processes run cannot change a line.
  int trace_file  = 0;
  bit trace_armed = 1'b0;

  initial begin : trace_open
    string trace_name;
    if ($value$plusargs("trace_outputs=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0)
        $fatal(1, "cannot open the output trace %s", trace_name);
    end
  end

  always @(posedge clk_main)
    if (trace_file != 0) begin
      if (rst_main_n === 1'b0)
        trace_armed = 1'b1;
      if (trace_armed)
        $fstrobe(trace_file, "%0.3f %b %h %h %b %b %h", $realtime, seg_valid, seg_data, cfg_rdata, cfg_ack,
                 tap_tdo, scan_out);
    end

  // ==========================================================================
  // SRAM rule arming
  // ==========================================================================

  // The checkers are disarmed at once by rst_main_n, test_mode or scan_en,
  // and armed again 32 main cycles after the last of them has gone. A main
  // reset drops BIST_EN without the quiet cycles, and in test mode or scan
  // shift the macro pins follow no protocol. The flag moves by a nonblocking
  // assignment, so that a checker on the same edge reads the value from
  // before it.
  localparam int SRAM_RULES_SETTLE = 32;

  int settle_cycles = 0;

  always @(posedge clk_main or negedge rst_main_n or posedge test_mode or posedge scan_en)
    if (rst_main_n !== 1'b1 || test_mode !== 1'b0 || scan_en !== 1'b0) begin
      settle_cycles    <= 0;
      sram_rules_armed <= 1'b0;
    end else if (settle_cycles < SRAM_RULES_SETTLE)
      settle_cycles <= settle_cycles + 1;
    else
      sram_rules_armed <= 1'b1;

  // ==========================================================================
  // SRAM rule summary
  // ==========================================================================

  // The bench does not count its BIST starts, so they are taken from the
  // pins. Every armed rise of A_BIST_EN starts one BIST at that macro, each
  // BIST must reach every macro, and each must change BIST_EN exactly twice.
  final begin : sram_summary
    int fewest;
    int most;

    fewest = sram_macros > 0 ? sram_rises[0] : 0;
    most   = fewest;
    foreach (sram_rises[macro]) begin
      fewest = sram_rises[macro] < fewest ? sram_rises[macro] : fewest;
      most   = sram_rises[macro] > most   ? sram_rises[macro] : most;
    end

    $display("SRAM pin rules: %0d macros, %0d armed edges, %0d BIST_EN changes, %0d BISTs, %0d violations",
             sram_macros, sram_edges, sram_switches, fewest, sram_violations);
    if (sram_macros == 0)
      $error("no SRAM macro carries the pin rule checker");
    if (sram_violations != 0)
      $error("%0d SRAM pin rule violations", sram_violations);
    if (fewest != most)
      $error("BIST_EN rose %0d to %0d times at the %0d macros", fewest, most, sram_macros);
    else if (sram_switches != 2 * fewest * sram_macros)
      $error("%0d armed BIST_EN changes for %0d BISTs on %0d macros", sram_switches, fewest, sram_macros);
  end

endmodule

// ============================================================================
// Bind
// ============================================================================

bind tf_top_tb tf_survivor_probe u_survivor_probe (
  .clk_main   (clk_main),
  .rst_main_n (rst_main_n),
  .test_mode  (test_mode),
  .scan_en    (scan_en),
  .seg_valid  (seg_valid),
  .seg_data   (seg_data),
  .cfg_rdata  (cfg_rdata),
  .cfg_ack    (cfg_ack),
  .tap_tdo    (tap_tdo),
  .scan_out   (scan_out)
);
