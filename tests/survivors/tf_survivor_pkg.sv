// ============================================================================
// tf_survivor_pkg.sv
// Shared state of the survivor check's probes
// ============================================================================

`timescale 1ns/1ps

package tf_survivor_pkg;

  localparam int SRAM_RULE_MESSAGES = 20;

  // Armed by the probe on the bench, counted by the checkers in the macros
  bit     sram_rules_armed = 1'b0;
  int     sram_macros      = 0;
  longint sram_edges       = 0;
  int     sram_switches    = 0;
  int     sram_violations  = 0;
  int     sram_rises [int];

  function automatic void sram_rule_fail(input string message);
    sram_violations++;
    if (sram_violations <= SRAM_RULE_MESSAGES)
      $display("[%0t] ERROR SRAM pin rule: %s", $time, message);
  endfunction

endpackage
