// ============================================================================
// tf_sram_rules.sv
// BIST_EN switching rules at the SRAM macro pins
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Checker
// ============================================================================

// Bound into every SRAM macro. It reads the pins at the rising edge of A_CLK,
// as the macro does, and judges only while the probe on the bench holds
// sram_rules_armed. Port B is sampled at A_CLK too, since both ports share
// one clock here.
module tf_sram_rules #(
  parameter int PORTS = 1
) (
  input logic clk,
  input logic a_men,
  input logic a_bist_en,
  input logic a_bist_men,
  input logic b_men,
  input logic b_bist_en,
  input logic b_bist_men
);

  import tf_survivor_pkg::*;

  int         index;
  logic [3:0] enables;
  logic [3:0] last_enables   = '0;
  logic       last_a_bist_en = 1'b0;
  logic       last_b_bist_en = 1'b0;
  bit         last_armed     = 1'b0;
  bit         switched;

  initial begin
    index             = sram_macros;
    sram_rises[index] = 0;
    sram_macros++;
  end

  // An enable that is not low counts as high, and so does an unknown BIST_EN.
  always @(posedge clk) begin
    enables  = PORTS > 1 ? {b_bist_men, b_men, a_bist_men, a_men} : {2'b00, a_bist_men, a_men};
    switched = a_bist_en !== last_a_bist_en || (PORTS > 1 && b_bist_en !== last_b_bist_en);

    if (sram_rules_armed) begin
      sram_edges++;

      // no functional access while BIST owns the port
      if (a_men !== 1'b0 && a_bist_en !== 1'b0)
        sram_rule_fail($sformatf("%m: functional enable during BIST, A_MEN %b with A_BIST_EN %b", a_men, a_bist_en));
      if (PORTS > 1 && b_men !== 1'b0 && b_bist_en !== 1'b0)
        sram_rule_fail($sformatf("%m: functional enable during BIST, B_MEN %b with B_BIST_EN %b", b_men, b_bist_en));

      // every enable low at the last edge before and the first edge after a change
      if (last_armed && switched) begin
        sram_switches++;
        if (last_a_bist_en === 1'b0 && a_bist_en === 1'b1)
          sram_rises[index]++;
        if (last_enables !== 4'b0000 || enables !== 4'b0000) begin
          if (PORTS > 1)
            sram_rule_fail($sformatf("%m: enable beside a BIST_EN change, BIST_EN (B A) %b%b -> %b%b, MEN (B_BIST B A_BIST A) %b -> %b",
                                     last_b_bist_en, last_a_bist_en, b_bist_en, a_bist_en, last_enables, enables));
          else
            sram_rule_fail($sformatf("%m: enable beside a BIST_EN change, A_BIST_EN %b -> %b, MEN (A_BIST A) %b -> %b",
                                     last_a_bist_en, a_bist_en, last_enables[1:0], enables[1:0]));
        end
      end
    end

    last_armed     = sram_rules_armed;
    last_enables   = enables;
    last_a_bist_en = a_bist_en;
    last_b_bist_en = PORTS > 1 ? b_bist_en : 1'b0;
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

bind RM_IHPSG13_1P_256x32_c2_bm_bist tf_sram_rules #(.PORTS(1)) u_pin_rules (
  .clk        (A_CLK),
  .a_men      (A_MEN),
  .a_bist_en  (A_BIST_EN),
  .a_bist_men (A_BIST_MEN),
  .b_men      (1'b0),
  .b_bist_en  (1'b0),
  .b_bist_men (1'b0)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist tf_sram_rules #(.PORTS(2)) u_pin_rules (
  .clk        (A_CLK),
  .a_men      (A_MEN),
  .a_bist_en  (A_BIST_EN),
  .a_bist_men (A_BIST_MEN),
  .b_men      (B_MEN),
  .b_bist_en  (B_BIST_EN),
  .b_bist_men (B_BIST_MEN)
);
