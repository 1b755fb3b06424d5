#!/usr/bin/env python3
# ============================================================================
# check_stage.py
# Stage summary against slack, overflow and open items
# ============================================================================

import argparse
import sys

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_summary(path):
    figures = {}
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise SystemExit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            figures[words[0]] = words[1]
    return figures


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a stage summary to its limits.")
    parser.add_argument("level")
    parser.add_argument("stage")
    parser.add_argument("summary")
    parser.add_argument("--pending", default="tb/pending")
    args = parser.parse_args()

    figures = read_summary(args.summary)
    pending = read_pending(args.pending)
    failures = 0

    # figures that a stage must report, and those that only later stages have
    required = {"wns_ns", "unconstrained", "unconnected_supply"}
    if args.stage == "groute":
        required.add("overflow")
    if args.stage in ("cts", "route", "final"):
        required.add("hold_wns_ns")
    if args.stage in ("route", "final"):
        required.update({"router_drc", "antennas", "wiring_faults"})

    for figure, key, bad in (
        ("wns_ns",        f"{args.level}_{args.stage}_slack",    lambda value: value < 0.0),
        ("unconstrained", f"{args.level}_{args.stage}_unconstrained", lambda value: value > 0.0),
        ("unconnected_supply", f"{args.level}_{args.stage}_supply", lambda value: value > 0.0),
        ("overflow",      f"{args.level}_{args.stage}_overflow", lambda value: value > 0.0),
        ("hold_wns_ns",   f"{args.level}_{args.stage}_hold",     lambda value: value < 0.0),
        ("router_drc",    f"{args.level}_{args.stage}_drc",      lambda value: value > 0.0),
        ("antennas",      f"{args.level}_{args.stage}_antenna",  lambda value: value > 0.0),
        ("wiring_faults", f"{args.level}_{args.stage}_wiring",   lambda value: value > 0.0),
    ):
        # detailed routing settles what global routing left over
        if figure == "overflow" and args.stage != "groute":
            continue
        if figure not in figures:
            if figure not in required:
                continue
            print(f"FAIL {args.level} {args.stage}: no {figure} in {args.summary}")
            failures += 1
            continue
        value = float(figures[figure])
        if not bad(value):
            print(f"pass {args.level} {args.stage}: {figure} {value}")
        elif key in pending:
            print(f"open {args.level} {args.stage}: {figure} {value}, listed as {key}")
        else:
            print(f"FAIL {args.level} {args.stage}: {figure} {value}, not listed in {args.pending}")
            failures += 1

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
