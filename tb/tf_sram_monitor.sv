// ============================================================================
// tf_sram_monitor.sv
// Counts SRAM port enables without an access
// ============================================================================

`timescale 1ns/1ps

module tf_sram_monitor #(
  parameter int PORTS = 1
) (
  input logic a_clk,
  input logic a_men,
  input logic a_wen,
  input logic a_ren,
  input logic a_bist_clk,
  input logic a_bist_en,
  input logic a_bist_men,
  input logic a_bist_wen,
  input logic a_bist_ren,

  input logic b_clk,
  input logic b_men,
  input logic b_wen,
  input logic b_ren,
  input logic b_bist_clk,
  input logic b_bist_en,
  input logic b_bist_men,
  input logic b_bist_wen,
  input logic b_bist_ren
);

  // ==========================================================================
  // Counts per port
  // ==========================================================================

  longint accesses [2];
  longint idle [2];
  longint unknown [2];

  initial begin
    for (int port = 0; port < 2; port++) begin
      accesses[port] = 0;
      idle[port]     = 0;
      unknown[port]  = 0;
    end
  end

  // An enable that is neither high nor low counts apart, since the macro
  // would take it as either.
  function automatic void sample(input int port, input logic men, input logic wen, input logic ren);
    if (men === 1'b1 && (wen === 1'b1 || ren === 1'b1))
      accesses[port]++;
    else if (men === 1'b1)
      idle[port]++;
    else if (men !== 1'b0)
      unknown[port]++;
  endfunction

  // ==========================================================================
  // Edges
  // ==========================================================================

  // The macro takes the BIST pins and the BIST clock while BIST_EN is high
  // and the functional ones otherwise, so each set is sampled only while it
  // is selected.
  always @(posedge a_clk)
    if (a_bist_en !== 1'b1)
      sample(0, a_men, a_wen, a_ren);

  always @(posedge a_bist_clk)
    if (a_bist_en === 1'b1)
      sample(0, a_bist_men, a_bist_wen, a_bist_ren);

  if (PORTS > 1) begin : g_port_b

    always @(posedge b_clk)
      if (b_bist_en !== 1'b1)
        sample(1, b_men, b_wen, b_ren);

    always @(posedge b_bist_clk)
      if (b_bist_en === 1'b1)
        sample(1, b_bist_men, b_bist_wen, b_bist_ren);

  end

  // ==========================================================================
  // Result
  // ==========================================================================

  final begin
    if (PORTS > 1)
      $display("SRAM_ENABLE %m ports 2 A accesses %0d idle %0d unknown %0d B accesses %0d idle %0d unknown %0d",
               accesses[0], idle[0], unknown[0], accesses[1], idle[1], unknown[1]);
    else
      $display("SRAM_ENABLE %m ports 1 A accesses %0d idle %0d unknown %0d",
               accesses[0], idle[0], unknown[0]);
    if (idle[0] != 0 || idle[1] != 0)
      $error("%m: SRAM enabled without an access at %0d edges", idle[0] + idle[1]);
  end

endmodule
