#!/usr/bin/env python3
# ============================================================================
# spare_cells.py
# Spare cell clusters added to a synthesized netlist
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------

# Gates and flops that a metal-only change can wire up. Every input is tied
# low, so each gate and flop holds a known state: the flops' resets are
# held asserted, and their clocks never toggle.
CLUSTER = [
    ("inv",   "sg13g2_inv_2",   ["A"],               "Y"),
    ("inv",   "sg13g2_inv_2",   ["A"],               "Y"),
    ("nand",  "sg13g2_nand2_2", ["A", "B"],          "Y"),
    ("nand",  "sg13g2_nand2_2", ["A", "B"],          "Y"),
    ("nor",   "sg13g2_nor2_2",  ["A", "B"],          "Y"),
    ("nor",   "sg13g2_nor2_2",  ["A", "B"],          "Y"),
    ("aoi",   "sg13g2_a21oi_1", ["A1", "A2", "B1"],  "Y"),
    ("oai",   "sg13g2_o21ai_1", ["A1", "A2", "B1"],  "Y"),
    ("mux",   "sg13g2_mux2_1",  ["A0", "A1", "S"],   "X"),
    ("buf",   "sg13g2_buf_4",   ["A"],               "X"),
    ("flop",  "sg13g2_dfrbp_1", ["CLK", "D", "RESET_B"], "Q"),
    ("flop",  "sg13g2_dfrbp_1", ["CLK", "D", "RESET_B"], "Q"),
]
TIE_MASTER = "sg13g2_tielo"
TIE_PIN    = "L_LO"
CELLS_PER_CLUSTER = len(CLUSTER) + 1
PREFIX = "spare"

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|tf_\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def cluster_lines(index):
    tie_net = f"{PREFIX}_{index}_low"
    lines = [f"  wire {tie_net};",
             f"  {TIE_MASTER} {PREFIX}_{index}_tie ( .{TIE_PIN}({tie_net}) );"]
    counts = {}
    for kind, master, inputs, output in CLUSTER:
        counts[kind] = counts.get(kind, 0) + 1
        name = f"{PREFIX}_{index}_{kind}{counts[kind]}"
        pins = [f".{pin}({tie_net})" for pin in inputs] + [f".{output}()"]
        lines.append(f"  {master} {name} ( {', '.join(pins)} );")
    return lines


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Add spare cell clusters to a one-module netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--share", type=float, default=0.01,
                        help="spare cells as a share of the netlist's standard cells")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        sys.exit(f"spare: expected one module in {args.netlist}, found {len(modules)}")
    if re.search(rf"\b{PREFIX}_\d+_", text):
        sys.exit(f"spare: {args.netlist} already holds spare cells")

    cells = sum(1 for match in INSTANCE.finditer(text) if match.group(1).startswith("sg13g2_"))
    if cells == 0:
        sys.exit(f"spare: no standard cells in {args.netlist}")
    clusters = max(1, round(cells * args.share / CELLS_PER_CLUSTER))

    end = text.rfind("endmodule")
    added = [f"  // {clusters} spare clusters of {CELLS_PER_CLUSTER} cells"]
    for index in range(clusters):
        added.extend(cluster_lines(index))
    text = text[:end] + "\n".join(added) + "\n" + text[end:]

    with open(args.output, "w") as target:
        target.write(text)
    print(f"spare: {clusters} clusters, {clusters * CELLS_PER_CLUSTER} cells added to {cells} "
          f"({100.0 * clusters * CELLS_PER_CLUSTER / cells:.2f}%)")


if __name__ == "__main__":
    main()
