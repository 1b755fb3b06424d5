#!/usr/bin/env python3
# ============================================================================
# power_slots.py
# Multiplier operand toggles outside their enabled cycles
# ============================================================================
"""Count the operand toggles of every tf_mul16 in an RTL dump, those that
would remain if the operands were held while the first stage is off, and
the updates of every lane by the hits they carry."""

import argparse
import re
import sys
from collections import defaultdict

OPERANDS = ("a", "b", "enable_partial")
ISSUES = ("issue_fire", "issue_hit_valid")


def read_dump(path, leaf, wanted):
    """Values of the wanted signals of every matching scope at each rising
    clock edge, as they stood just before it."""
    codes = defaultdict(list)
    scope = []
    samples = defaultdict(list)
    state = {}
    with open(path) as dump:
        for line in dump:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope and re.match(leaf, scope[-1]) and words[4] in wanted + ("clk",):
                codes[words[3]].append((".".join(scope), words[4]))

        clocks = {code for code, users in codes.items() if any(name == "clk" for _, name in users)}
        before = {}
        rose = False
        for line in dump:
            if line.startswith("#"):
                if rose:
                    for multiplier in {user[0] for users in codes.values() for user in users}:
                        samples[multiplier].append(tuple(before.get((multiplier, name), "x")
                                                         for name in wanted))
                rose = False
                before = dict(state)
                continue
            if line[0] in "01xzXZ":
                value, code = line[0], line[1:].strip()
            elif line[0] in "bB":
                value, code = line[1:].split()
            else:
                continue
            for multiplier, name in codes.get(code, ()):
                if code in clocks and name == "clk":
                    if value == "1" and state.get((multiplier, name)) == "0":
                        rose = True
                state[(multiplier, name)] = value
    return samples


def bits(value, width=16):
    value = value.lower()
    if any(character in "xz" for character in value):
        return None
    return int(value, 2)


def toggles(samples):
    actual = 0
    isolated = 0
    enabled = 0
    previous = None
    held = None
    for a, b, enable in samples:
        a, b = bits(a), bits(b)
        if a is None or b is None:
            continue
        value = (a << 16) | b
        if previous is not None:
            actual += bin(value ^ previous).count("1")
        if enable == "1":
            enabled += 1
            if held is not None:
                isolated += bin(value ^ held).count("1")
            held = value
        previous = value
    return actual, isolated, enabled, len(samples)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes-out", required=True)
    args = parser.parse_args()

    lanes = read_dump(args.vcd, r"^u_lane$", ISSUES)
    with open(args.lanes_out, "w") as table:
        table.write("lane\tcycles\tupdates\tno_hit\tone_hit\ttwo_hits\n")
        for lane in sorted(lanes):
            counts = defaultdict(int)
            for fire, hit_valid, in lanes[lane]:
                if fire == "1":
                    counts[hit_valid.lower().lstrip("0") or "0"] += 1
            updates = sum(counts.values())
            table.write(f"{lane}\t{len(lanes[lane])}\t{updates}\t{counts['0']}\t"
                        f"{counts['1'] + counts['10']}\t{counts['11']}\n")

    samples = read_dump(args.vcd, r"^u_mul(_chi)?$", OPERANDS)
    if not samples:
        print(f"FAIL slots: no multiplier found in {args.vcd}")
        sys.exit(1)
    with open(args.out, "w") as table:
        table.write("multiplier\tcycles\tenabled\toperand_toggles\tisolated_toggles\twasted_share\n")
        for multiplier in sorted(samples):
            actual, isolated, enabled, cycles = toggles(samples[multiplier])
            wasted = 1.0 - isolated / actual if actual else 0.0
            table.write(f"{multiplier}\t{cycles}\t{enabled}\t{actual}\t{isolated}\t{wasted:.4f}\n")
    print(f"slots: {len(samples)} multipliers written to {args.out}")


if __name__ == "__main__":
    main()
