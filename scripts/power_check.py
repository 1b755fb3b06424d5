#!/usr/bin/env python3
# ============================================================================
# power_check.py
# Workload power, supply drop and SRAM enable checks
# ============================================================================
"""Check workload power, supply drop and SRAM enables against their limits."""

import argparse
import json
import re
import sys
from pathlib import Path

CELL_GROUPS = ("Sequential", "Combinational", "Clock", "Pad")
MACRO_GROUP = "Macro"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Workload power
# ----------------------------------------------------------------------------

def read_power(path):
    """Standard-cell and macro power in mW of one power report."""
    try:
        report = json.loads(Path(path).read_text())
        cells = sum(float(report[group]["total"]) for group in CELL_GROUPS)
        macros = float(report[MACRO_GROUP]["total"])
        total = float(report["Total"]["total"])
    except FileNotFoundError:
        raise CheckError(f"no power report {path}")
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read power report {path}: {error}")
    if abs(cells + macros - total) > 0.01 * max(total, 1e-9):
        raise CheckError(f"power report {path}: groups sum to {cells + macros:.4g} W, total {total:.4g} W")
    return 1000.0 * cells, 1000.0 * macros


def check_power(args):
    rows = []
    engines_full = []
    for run in args.runs:
        engine_cells = 0.0
        macros = 0.0
        for instance in args.instances:
            cells, macro = read_power(Path(args.engine_dir) / f"{run}.{instance}.json")
            engine_cells += cells
            macros += macro
            if run == args.full:
                engines_full.append((instance, cells + macro))
        top_cells, top_macros = read_power(Path(args.top_dir) / f"{run}.{args.top_instance}.json")
        macros += top_macros
        rows.append([run, engine_cells, top_cells, macros, top_macros])

    by_run = {row[0]: row for row in rows}
    if args.full not in by_run:
        raise CheckError(f"no full-load run {args.full} among {' '.join(args.runs)}")
    full = by_run[args.full]
    full_cells = full[1] + full[2]
    if full_cells <= 0.0:
        raise CheckError(f"full-load standard-cell power is {full_cells:.3f} mW")

    print(f"{'workload':<10} {'engine cells':>13} {'top cells':>10} {'macros':>9} {'total':>9} {'ratio':>7}   (mW)")
    failed = []
    for run, engine_cells, top_cells, macros, _top_macros in rows:
        ratio = (engine_cells + top_cells) / full_cells
        print(f"{run:<10} {engine_cells:13.2f} {top_cells:10.2f} {macros:9.2f} "
              f"{engine_cells + top_cells + macros:9.2f} {100 * ratio:6.1f} %")
        limit = args.limit.get(run)
        if limit is not None and ratio > limit:
            failed.append(f"FAIL power: {run} standard cells at {100 * ratio:.1f} % of full load, "
                          f"limit {100 * limit:.0f} %")
    missing = set(args.limit) - set(by_run)
    for run in sorted(missing):
        failed.append(f"FAIL power: no run {run} for its limit")

    if args.full_load_out:
        worst_instance, worst_engine = max(engines_full, key=lambda item: item[1])
        Path(args.full_load_out).write_text(
            f"tf_engine_mw {worst_engine:.3f}\n"
            f"tf_engine_instance {worst_instance}\n"
            f"tf_top_mw {full[2] + full[4]:.3f}\n"
            + "".join(f"{instance}_mw {load:.3f}\n" for instance, load in engines_full))
        print(f"full load: engine {worst_engine:.2f} mW ({worst_instance}, cells and macros), "
              f"top's own {full[2] + full[4]:.2f} mW, written to {args.full_load_out}")

    for line in failed:
        print(line)
    return not failed


# ----------------------------------------------------------------------------
# Supply drop
# ----------------------------------------------------------------------------

DROP = re.compile(r"^(\S+)\s+sources\s+\d+\s+worst\s+([\d.]+)\s+mV\s+([\d.]+)\s+%")
LOAD = re.compile(r"^power\s+([\d.]+)\s+mW")


def read_drop(path):
    """Worst drop in percent of the supply over all nets, with the load."""
    try:
        lines = Path(path).read_text().splitlines()
    except FileNotFoundError:
        raise CheckError(f"no drop summary {path}: the level's grid was not analysed")
    except OSError as error:
        raise CheckError(f"cannot read drop summary {path}: {error}")
    drops = {}
    load = None
    for line in lines:
        drop = DROP.match(line)
        if drop:
            drops[drop.group(1)] = float(drop.group(3))
        match = LOAD.match(line)
        if match:
            load = float(match.group(1))
    if not drops or load is None:
        raise CheckError(f"cannot read drop summary {path}: no drop or power lines")
    return max(drops.values()), drops, load


def check_ir(args):
    failed = []
    total = 0.0
    print(f"{'level':<10} {'power':>9} {'worst':>8} {'limit':>7}   nets")
    for pair in args.level:
        try:
            level, summary, limit = pair.split(":")
            limit = float(limit)
        except ValueError:
            raise CheckError(f"--level {pair} is not LEVEL:SUMMARY:LIMIT")
        try:
            worst, drops, load = read_drop(summary)
        except CheckError as error:
            failed.append(f"FAIL drop: {level}: {error}")
            continue
        nets = "  ".join(f"{net} {value:.3f} %" for net, value in sorted(drops.items()))
        print(f"{level:<10} {load:6.1f} mW {worst:6.3f} % {limit:5.2f} %   {nets}")
        total += worst
        if worst > limit:
            failed.append(f"FAIL drop: {level} worst {worst:.3f} % above its share of {limit:.2f} %")
    if not failed:
        scaled = args.scale * total
        print(f"sum at {args.scale:g} times full load: {scaled:.3f} %, limit {args.total_limit:.2f} %")
        if scaled > args.total_limit:
            failed.append(f"FAIL drop: {scaled:.3f} % at {args.scale:g} times full load, "
                          f"limit {args.total_limit:.2f} %")
    for line in failed:
        print(line)
    return not failed


# ----------------------------------------------------------------------------
# SRAM enables
# ----------------------------------------------------------------------------

MONITOR = re.compile(r"^SRAM_ENABLE\s+(\S+)\s+ports\s+(\d)\s+(.*)$")
PORT = re.compile(r"([AB])\s+accesses\s+(\d+)\s+idle\s+(\d+)\s+unknown\s+(\d+)")


def read_monitors(path):
    try:
        text = Path(path).read_text()
    except FileNotFoundError:
        raise CheckError(f"no simulation log {path}")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    macros = {}
    for line in text.splitlines():
        match = MONITOR.match(line)
        if not match:
            continue
        name = match.group(1).rsplit(".", 1)[0]
        ports = {port: (int(accesses), int(idle), int(unknown))
                 for port, accesses, idle, unknown in PORT.findall(match.group(3))}
        if len(ports) != int(match.group(2)):
            raise CheckError(f"{path}: unreadable monitor line for {name}")
        macros[name] = ports
    passed = re.search(r"^BENCH PASS$", text, re.MULTILINE) is not None
    return macros, passed


def short(name, prefix):
    return name[len(prefix):] if prefix and name.startswith(prefix) else name


def check_sram(args):
    failed = []
    table = {}
    for log in args.logs:
        run = Path(log).parent.name
        try:
            macros, passed = read_monitors(log)
        except CheckError as error:
            failed.append(f"FAIL sram enable: {error}")
            continue
        if not passed:
            failed.append(f"FAIL sram enable: {run}: the bench did not pass, so the run is incomplete")
        if len(macros) != args.macros:
            failed.append(f"FAIL sram enable: {run}: {len(macros)} of {args.macros} macros reported")
        for name, ports in macros.items():
            table.setdefault(name, {})[run] = ports
            for port, (_accesses, idle, _unknown) in ports.items():
                if idle:
                    failed.append(f"FAIL sram enable: {run}: {short(name, args.strip)} port {port} "
                                  f"enabled without an access at {idle} edges")

    runs = [Path(log).parent.name for log in args.logs]
    print("idle enables per macro and run (accesses in parentheses)")
    print(f"{'macro':<50}" + "".join(f"{run:>22}" for run in runs))
    for name in sorted(table):
        cells = []
        for run in runs:
            ports = table[name].get(run)
            if ports is None:
                cells.append(f"{'-':>22}")
                continue
            idle = sum(port[1] for port in ports.values())
            accesses = sum(port[0] for port in ports.values())
            cells.append(f"{idle:>12} ({accesses:>6})")
        print(f"{short(name, args.strip):<50}" + "".join(cells))
    for line in failed:
        print(line)
    return not failed


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def limits(text):
    result = {}
    for item in text.split(","):
        run, _, value = item.partition("=")
        result[run] = float(value)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    power = commands.add_parser("power")
    power.add_argument("--engine-dir", required=True)
    power.add_argument("--top-dir", required=True)
    power.add_argument("--runs", nargs="+", required=True)
    power.add_argument("--instances", nargs="+", required=True)
    power.add_argument("--top-instance", default="dut")
    power.add_argument("--full", default="workload")
    power.add_argument("--limit", type=limits, default={"idle": 0.15, "partial": 0.40},
                       help="largest share of full load per run, e.g. idle=0.15,partial=0.40")
    power.add_argument("--full-load-out")

    ir = commands.add_parser("ir")
    ir.add_argument("--level", action="append", required=True, metavar="LEVEL:SUMMARY:LIMIT")
    ir.add_argument("--scale", type=float, default=1.25)
    ir.add_argument("--total-limit", type=float, default=2.0)

    sram = commands.add_parser("sram")
    sram.add_argument("logs", nargs="+")
    sram.add_argument("--macros", type=int, default=28)
    sram.add_argument("--strip", default="tf_power_bench.u_bench.dut.")

    args = parser.parse_args()
    check = {"power": check_power, "ir": check_ir, "sram": check_sram}[args.command]
    try:
        passed = check(args)
    except CheckError as error:
        print(f"FAIL {args.command}: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
