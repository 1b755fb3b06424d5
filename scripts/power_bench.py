#!/usr/bin/env python3
# ============================================================================
# power_bench.py
# Writes the power bench and its file list
# ============================================================================
"""Write the bench that wraps tf_top_tb for the power runs, and its file list."""

import argparse
import json
import sys
from pathlib import Path

BENCH = """\
// ============================================================================
// tf_power_bench.sv
// Top bench with SRAM monitors and activity dump
// ============================================================================

`timescale 1ns/1ps

module tf_power_bench;

  tf_top_tb u_bench ();

  // ==========================================================================
  // SRAM enable monitors
  // ==========================================================================

  bind RM_IHPSG13_1P_256x32_c2_bm_bist tf_sram_monitor #(.PORTS(1)) u_enable_monitor (
    .a_clk      (A_CLK),
    .a_men      (A_MEN),
    .a_wen      (A_WEN),
    .a_ren      (A_REN),
    .a_bist_clk (A_BIST_CLK),
    .a_bist_en  (A_BIST_EN),
    .a_bist_men (A_BIST_MEN),
    .a_bist_wen (A_BIST_WEN),
    .a_bist_ren (A_BIST_REN),
    .b_clk      (1'b0),
    .b_men      (1'b0),
    .b_wen      (1'b0),
    .b_ren      (1'b0),
    .b_bist_clk (1'b0),
    .b_bist_en  (1'b0),
    .b_bist_men (1'b0),
    .b_bist_wen (1'b0),
    .b_bist_ren (1'b0)
  );

  bind RM_IHPSG13_2P_256x32_c2_bm_bist tf_sram_monitor #(.PORTS(2)) u_enable_monitor (
    .a_clk      (A_CLK),
    .a_men      (A_MEN),
    .a_wen      (A_WEN),
    .a_ren      (A_REN),
    .a_bist_clk (A_BIST_CLK),
    .a_bist_en  (A_BIST_EN),
    .a_bist_men (A_BIST_MEN),
    .a_bist_wen (A_BIST_WEN),
    .a_bist_ren (A_BIST_REN),
    .b_clk      (B_CLK),
    .b_men      (B_MEN),
    .b_wen      (B_WEN),
    .b_ren      (B_REN),
    .b_bist_clk (B_BIST_CLK),
    .b_bist_en  (B_BIST_EN),
    .b_bist_men (B_BIST_MEN),
    .b_bist_wen (B_BIST_WEN),
    .b_bist_ren (B_BIST_REN)
  );

  // ==========================================================================
  // Activity window
  // ==========================================================================

  localparam longint WINDOW_CYCLES = 512;
  localparam longint WINDOW_OFFSET = 3;

  string  vcd_file;
  string  origin;
  int     from_window;
  int     windows;
  longint first_window;
  longint start_cycle;
  longint end_cycle;
  real    start_ns;
@COUNTERS@
  function automatic logic any_hit();
    return (u_bench.hit_valid_0 | u_bench.hit_valid_1 | u_bench.hit_valid_2 | u_bench.hit_valid_3) === 1'b1;
  endfunction

  // The bench's main_count is read at the rising edge, before it advances,
  // so it is the pin cycle of the hits driven on the falling edge before.
  initial begin : activity_window
    if ($value$plusargs("power_vcd=%s", vcd_file)) begin
      if (!$value$plusargs("power_from=%d", from_window))
        from_window = 2;
      if (!$value$plusargs("power_windows=%d", windows))
        windows = 4;
      if (!$value$plusargs("power_origin=%s", origin))
        origin = "hits";

      first_window = 0;
      if (origin == "hits") begin
        @(posedge u_bench.clk_main);
        while (!(any_hit() && u_bench.rst_main_n === 1'b1 && u_bench.main_count >= WINDOW_OFFSET))
          @(posedge u_bench.clk_main);
        first_window = (u_bench.main_count - WINDOW_OFFSET) / WINDOW_CYCLES;
      end else if (origin != "reset") begin
        $error("unknown +power_origin=%s", origin);
      end

      start_cycle = (first_window + from_window) * WINDOW_CYCLES + WINDOW_OFFSET;
      end_cycle   = start_cycle + longint'(windows) * WINDOW_CYCLES;

      @(posedge u_bench.clk_main);
      while (u_bench.main_count < start_cycle)
        @(posedge u_bench.clk_main);
      $dumpfile(vcd_file);
@DUMP@
      start_ns = $realtime;

      while (u_bench.main_count < end_cycle)
        @(posedge u_bench.clk_main);
      $dumpoff;
      $dumpflush;
@EDGES@      $display("POWER_WINDOW first_hit_window %0d windows %0d to %0d cycles %0d to %0d ns %0.3f to %0.3f",
               first_window, first_window + from_window, first_window + from_window + windows,
               start_cycle, end_cycle, start_ns, $realtime);
    end
  end

endmodule
"""

# The RTL dump holds every level under the DUT. A netlist dump holds the
# nets of each netlist module alone (depth 1), not the insides of the kit's
# cell models, and the bench counts the rising clock edges that reach each
# scope within the window, which the power run takes for the gated clock.
RTL_DUMP = "      $dumpvars(0, u_bench.dut);"


def gate_sections(scopes):
    dump = "\n".join(f"      $dumpvars(1, u_bench.{scope});" for scope in scopes)
    counters = []
    edges = []
    for index, scope in enumerate(scopes):
        counters.append(f"""  longint edges_{index} = 0;
  always @(posedge u_bench.{scope}.clk_main)
    if (start_ns > 0.0 && u_bench.main_count < end_cycle)
      edges_{index}++;
""")
        edges.append(f'      $display("POWER_EDGES {scope} clk_main %0d", edges_{index});')
    return dump, "\n".join(edges) + "\n", "\n" + "\n".join(counters)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, help="folder of the bench and its file list")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="compile COPY in place of the RTL file RTL")
    parser.add_argument("--netlist", action="append", default=[],
                        help="routed netlist compiled in place of the RTL (repeated); gives the gate-level bench")
    parser.add_argument("--dump-scope", action="append", default=[],
                        help="DUT scope under u_bench whose own nets are dumped (dut, dut.u_engine0, ...)")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    files = list(design["files"])
    for pair in args.replace:
        original, _, copy = pair.partition("=")
        if original not in files or not copy:
            sys.exit(f"power_bench: cannot replace {original!r}: not in the file list of {args.design}")
        if not Path(copy).is_file():
            sys.exit(f"power_bench: no file {copy}")
        files[files.index(original)] = copy

    if args.netlist:
        for netlist in args.netlist:
            if not Path(netlist).is_file() or Path(netlist).stat().st_size == 0:
                sys.exit(f"power_bench: no netlist {netlist}")
        files = list(args.netlist)

    bench_files = list(design["bench"]["files"])
    if "tb/tf_top_tb.sv" not in bench_files:
        sys.exit(f"power_bench: tb/tf_top_tb.sv is not in the bench of {args.design}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    bench = out / "tf_power_bench.sv"
    if args.netlist:
        if not args.dump_scope:
            sys.exit("power_bench: a netlist bench needs its --dump-scope list")
        dump, edges, counters = gate_sections(args.dump_scope)
    else:
        dump, edges, counters = RTL_DUMP, "", ""
    bench.write_text(BENCH.replace("@DUMP@", dump).replace("@EDGES@", edges).replace("@COUNTERS@", counters))
    files += bench_files + ["tb/tf_sram_monitor.sv", str(bench)]
    (out / "files.f").write_text("\n".join(files) + "\n")


if __name__ == "__main__":
    main()
