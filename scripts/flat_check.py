#!/usr/bin/env python3
# ============================================================================
# flat_check.py
# Flat timing and clock figures against their limits
# ============================================================================

import argparse
import re
import statistics
import sys
from pathlib import Path

ENGINES = ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]
INSERTION_LIMIT = 5.1
SKEW_LIMIT = 0.7

SLACK_FIGURES = ["setup_wns", "setup_tns", "hold_wns", "hold_tns",
                 "into_setup_wns", "out_setup_wns", "into_hold_wns", "out_hold_wns"]
COUNT_FIGURES = ["unannotated", "setup_failing", "hold_failing", "unconstrained"]
REPORTS = ["parasitics.rpt", "setup.rpt", "hold.rpt", "setup_failing.rpt", "hold_failing.rpt",
           "boundary_setup.rpt", "boundary_hold.rpt", "unconstrained.rpt"]

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
ARRIVAL_LINE = re.compile(rf"^(flop|sram) (top|u_engine[0-9]+) (\S+) ({NUMBER}) ({NUMBER})$")
SLACK_LINE = re.compile(rf"^\s*({NUMBER})\s+slack \((?:VIOLATED|MET)\)\s*$")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, label, value, unit, limit_text, good):
        state = "PASS" if good else "FAIL"
        if good:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{state} {label:<34} {value:>14} {unit:<3} limit {limit_text}")

    def note(self, label, value, unit):
        print(f"INFO {label:<34} {value:>14} {unit:<3} no limit")

    def fault(self, label, reason):
        self.failed += 1
        print(f"FAIL {label:<34} {reason}")


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def read_figures(path, corner, mode, results, label):
    figures = {}
    expected = {"corner": corner, "mode": mode}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            results.fault(label, f"{path}:{number}: unparsed line '{line}'")
            continue
        name, value = words
        if name in expected:
            if value != expected[name]:
                results.fault(label, f"{path}:{number}: {name} {value}, expected {expected[name]}")
            expected.pop(name)
        elif name in SLACK_FIGURES and re.fullmatch(NUMBER, value):
            figures[name] = float(value)
        elif name in COUNT_FIGURES and value.isdigit():
            figures[name] = int(value)
        else:
            results.fault(label, f"{path}:{number}: unparsed line '{line}'")
    for name in expected:
        results.fault(label, f"{path}: no {name} line")
    return figures


def worst_reported_slack(path):
    slacks = [float(match.group(1)) for match in map(SLACK_LINE.match, path.read_text().splitlines()) if match]
    return min(slacks) if slacks else None


def read_arrivals(path, results, label):
    pins = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = ARRIVAL_LINE.match(line)
        if not match:
            results.fault(label, f"{path}:{number}: unparsed line '{line}'")
            continue
        kind, level, _, early, late = match.groups()
        # midway between early and late, as the sign-off's clock helper counts a latency
        pins.append((kind, level, (float(early) + float(late)) / 2))
    return pins


def spread(arrivals):
    # rounded to the reports' 1 fs, so that a figure on its limit passes
    return round(max(arrivals) - min(arrivals), 6)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_timing(folder, corner, mode, results):
    label = f"{corner} {mode}"
    missing = [name for name in REPORTS + ["figures.rpt"] if not (folder / name).is_file()]
    if missing:
        results.fault(label, f"missing report {', '.join(str(folder / name) for name in missing)}")
        return

    figures = read_figures(folder / "figures.rpt", corner, mode, results, label)
    for name in SLACK_FIGURES + COUNT_FIGURES:
        if name not in figures:
            results.fault(f"{label} {name}", f"no figure in {folder / 'figures.rpt'}")
            continue
        value = figures[name]
        if name == "unconstrained":
            results.note(f"{label} unconstrained endpoints", value, "")
        elif name == "unannotated":
            results.judge(f"{label} loaded nets without parasitics", value, "", "0", value == 0)
        elif name.endswith("_failing"):
            results.judge(f"{label} {name.replace('_', ' ')} endpoints", value, "", "0", value == 0)
        else:
            results.judge(f"{label} {name.replace('_', ' ')}", f"{value:.4f}", "ns", ">= 0", value >= 0)

    # The path reports must agree with the figures that they stand behind.
    for check in ("setup", "hold"):
        worst = worst_reported_slack(folder / f"{check}.rpt")
        wns = figures.get(f"{check}_wns")
        if worst is None:
            results.fault(f"{label} {check} paths", f"no slack in {folder / (check + '.rpt')}")
        elif wns is not None and abs(min(worst, 0.0) - min(wns, 0.0)) > 0.0005:
            results.fault(f"{label} {check} paths", f"worst path {worst:.4f} ns against wns {wns:.4f} ns")


def check_clock(folder, corner, results):
    label = f"{corner} clk_main"
    path = folder / "clock_arrivals.rpt"
    if not path.is_file():
        results.fault(label, f"missing report {path}")
        return

    pins = read_arrivals(path, results, label)
    flops = [arrival for kind, _, arrival in pins if kind == "flop"]
    srams = [arrival for kind, _, arrival in pins if kind == "sram"]
    by_level = {}
    for kind, level, arrival in pins:
        if kind == "flop":
            by_level.setdefault(level, []).append(arrival)

    absent = [level for level in ["top"] + ENGINES if level not in by_level]
    if absent or not srams:
        results.fault(label, f"no flop clock pins of {', '.join(absent)}" if absent else "no SRAM clock pins")
        return
    unknown = sorted(set(by_level) - set(["top"] + ENGINES))
    if unknown:
        results.fault(label, f"clock pins of unknown levels {', '.join(unknown)}")

    insertion = f"<= {INSERTION_LIMIT:.1f} ns"
    skew = f"<= {SKEW_LIMIT:.1f} ns"
    results.note(f"{label} flop pins", len(flops), "")
    results.note(f"{label} flop insertion min", f"{min(flops):.4f}", "ns")
    results.judge(f"{label} flop insertion max", f"{max(flops):.4f}", "ns", insertion,
                  round(max(flops), 6) <= INSERTION_LIMIT)
    results.judge(f"{label} flop skew", f"{spread(flops):.4f}", "ns", skew, spread(flops) <= SKEW_LIMIT)

    results.note(f"{label} SRAM pins", len(srams), "")
    results.note(f"{label} SRAM insertion min", f"{min(srams):.4f}", "ns")
    results.judge(f"{label} SRAM insertion max", f"{max(srams):.4f}", "ns", insertion,
                  round(max(srams), 6) <= INSERTION_LIMIT)

    # Each spread and offset lies within the skew, so the skew limit binds them too.
    top_mean = statistics.fmean(by_level["top"])
    for level in ["top"] + ENGINES:
        results.judge(f"{label} {level} spread", f"{spread(by_level[level]):.4f}", "ns", skew,
                      spread(by_level[level]) <= SKEW_LIMIT)
    results.note(f"{label} top mean", f"{top_mean:.4f}", "ns")
    for level in ENGINES:
        offset = round(statistics.fmean(by_level[level]) - top_mean, 6)
        results.judge(f"{label} {level} offset to top", f"{offset:+.4f}", "ns", f"within {SKEW_LIMIT:.1f} ns",
                      abs(offset) <= SKEW_LIMIT)


def main():
    parser = argparse.ArgumentParser(description="Hold the flat timing reports to their limits.")
    parser.add_argument("folder", type=Path, help="folder with one CORNER/MODE folder for each session")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
    args = parser.parse_args()

    results = Results()
    for corner in args.corners:
        for mode in args.modes:
            check_timing(args.folder / corner / mode, corner, mode, results)
        if "func" in args.modes:
            check_clock(args.folder / corner / "func", corner, results)
        else:
            results.fault(f"{corner} clk_main", "clock figures need the func mode")

    print(f"flat-check: {results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
