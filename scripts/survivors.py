#!/usr/bin/env python3
# ============================================================================
# survivors.py
# Output traces of the top's surviving mutants
# ============================================================================
"""Run the top bench on the RTL and on mutated copies, and compare output traces."""

import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TOP = "tf_top"
BENCH_TOP = "tf_top_tb"
PERIOD_CLOCK = "clk_main"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Each module on a mutant's path is copied under a new name for that one
# instance. An empty path edits a module that the design instantiates once.
# The monitor counts the cycles in which the mutant acts, so that a mutant
# that the bench never reaches shows as such. A mutant with "caught" runs
# must fail each of them through the SRAM pin rules of the probes, and pass
# the others with equal traces.
BIST_RUNS = ("idle", "bist_reg", "bist_tap")

# BISTs that the bench runs in each of these runs, and none in the others.
# bist_reg and bist_tap end with a second BIST under hit traffic; the start
# that each sends while its first BIST runs is ignored by the design.
BIST_STARTS = {"idle": 1, "bist_reg": 2, "bist_tap": 2}

MUTANTS = {
    8: {
        "reported": ("rtl/tf_hit_buffer.sv", 54, "end else if (copy_req) begin"),
        "file": "rtl/tf_hit_buffer.sv",
        "path": [("u_engine0", "tf_engine"), ("u_hit_buffer", "tf_hit_buffer")],
        "edits": [("        bank_req[b]   = read_req;\n",
                   "        bank_req[b]   = (b == 1) ? 1'b1 : read_req;\n")],
        "applied": "bank 1 request held at 1 in the read branch, engine 0 only",
        "active": ("clk", "fill_bank != 1'b1 && !copy_req && !read_req"),
        "caught": BIST_RUNS,
    },
    12: {
        "reported": ("rtl/tf_hyp_store.sv", 145, "if (group_free[g]) first_free = 6'(g);"),
        "file": "rtl/tf_hyp_store.sv",
        "path": [("u_engine0", "tf_engine"), ("u_store", "tf_hyp_store")],
        "edits": [("      if (group_free[g]) first_free = 6'(g);\n",
                   "      if (group_free[g]) first_free = (g == 19) ? 6'd23 : 6'(g);\n")],
        "applied": "group 19 offered as 23, engine 0 only",
        "active": ("clk", "group_free[19] && group_free[18:0] == '0"),
    },
    17: {
        "reported": ("rtl/tf_mbist.sv", 275, "STATE_EXIT: begin"),
        "file": "rtl/tf_mbist.sv",
        "path": [("u_engine2", "tf_engine"), ("u_mbist", "tf_mbist")],
        "edits": [("        STATE_DRAIN: begin\n",
                   "        STATE_DRAIN: begin\n          bist_en <= 1'b0;\n"),
                  ("        STATE_EXIT: begin\n          bist_en <= 1'b0;\n",
                   "        STATE_EXIT: begin\n")],
        "applied": "BIST_EN lowered in STATE_DRAIN instead of STATE_EXIT, engine 2 only",
        "active": ("clk", "state == STATE_DRAIN && bist_en"),
        "caught": BIST_RUNS,
    },
    21: {
        "reported": ("rtl/tf_top.sv", 193, "assign bist_active = bist_stop || bist_busy;"),
        "file": "rtl/tf_top.sv",
        "path": [],
        "edits": [("  assign bist_active = bist_stop || bist_busy;\n",
                   "  assign bist_active = 1'b1 || bist_busy;\n")],
        "applied": "bist_active held at 1 (one instance)",
        "active": ("clk_main_root", "!(bist_stop || bist_busy)"),
    },
    23: {
        "reported": ("rtl/tf_clock_gate.sv", 13, "sg13g2_slgcp_1 u_cell ("),
        "file": "rtl/tf_clk_rst.sv",
        "path": [],
        "edits": [("      .test_enable (test_enable),\n",
                   "      .test_enable (k == 2 ? 1'b1 : test_enable),\n")],
        "applied": "SCE of engine 2's gate held at 1 (generate index k == 2)",
        "active": ("clk_main_root", "!engine_gate_open[2]"),
    },
    # caught by the sign-off, for the refusal case
    13: {
        "reported": ("rtl/tf_tap.sv", 48, "TAP_RESET:      state_next = tap_tms ? TAP_RESET     : TAP_IDLE;"),
        "file": "rtl/tf_tap.sv",
        "path": [],
        "edits": [("      TAP_RESET:      state_next = tap_tms ? TAP_RESET     : TAP_IDLE;\n",
                   "      TAP_RESET:      state_next = 1'b1 ? TAP_RESET     : TAP_IDLE;\n")],
        "applied": "tap_tms held at 1 in Test-Logic-Reset (one instance)",
        "active": ("clk_test", "state == TAP_RESET && !tap_tms"),
    },
}

MONITOR = """\
module tf_mutant_monitor #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic active
);

  longint cycles = 0;

  always @(posedge clk)
    if (active === 1'b1)
      cycles++;

  final
    $display("MUTANT %s active %0d", NAME, cycles);

endmodule
"""

TRACE_LINE = re.compile(r"^(\d+\.\d{3}) ([01xz]) ([0-9a-fxzXZ]{16}) ([0-9a-fxzXZ]{8}) ([01xz]) ([01xz]) ([0-9a-fxzXZ]{5})$")
PORTS = ("seg_valid", "seg_data", "cfg_rdata", "cfg_ack", "tap_tdo", "scan_out")
BENCH_RESULT = re.compile(r"^BENCH (PASS|FAIL)$", re.MULTILINE)
ERROR_LINE = re.compile(r"^(.*\bERROR\b.*(?:\n[ \t]+\S.*)?)$", re.MULTILINE)
MUTANT_ACTIVE = re.compile(r"^MUTANT (\d+) active (\d+)$", re.MULTILINE)
SRAM_RULES = re.compile(r"^SRAM pin rules: (\d+) macros, (\d+) armed edges, (\d+) BIST_EN changes, (\d+) BISTs, "
                        r"(\d+) violations$", re.MULTILINE)
SRAM_FIELDS = ("macros", "edges", "changes", "bists", "violations")
SRAM_RULE_ERROR = re.compile(r"^\[[^\]]*\] ERROR SRAM pin rule: (.*)$", re.MULTILINE)


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Mutated copies
# ----------------------------------------------------------------------------

def module_name(path):
    return Path(path).stem


def skip_parameters(text, position):
    """Index after an optional #( ... ) parameter list that starts at position."""
    match = re.compile(r"\s*#\s*\(").match(text, position)
    if not match:
        return position
    depth = 1
    index = match.end()
    while index < len(text) and depth:
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        index += 1
    if depth:
        raise CheckError("unbalanced parameter list")
    return index


def rename_instance(text, module, instance, new_module, where):
    """Give one instance of module the type new_module."""
    spots = []
    for match in re.finditer(rf"\b{module}\b", text):
        after = skip_parameters(text, match.end())
        if re.compile(rf"\s*{re.escape(instance)}\s*\(").match(text, after):
            spots.append(match)
    if len(spots) != 1:
        raise CheckError(f"{where}: {len(spots)} instances {instance} of {module}, expected 1")
    spot = spots[0]
    return text[:spot.start()] + new_module + text[spot.end():]


def rename_module(text, module, new_module, where):
    text, count = re.subn(rf"^module\s+{module}\b", f"module {new_module}", text, flags=re.MULTILINE)
    if count != 1:
        raise CheckError(f"{where}: {count} declarations of module {module}, expected 1")
    return text


def count_instances(files, module):
    pattern = re.compile(rf"^\s*{module}\s*(#|[A-Za-z_]\w*\s*\()", re.MULTILINE)
    return sum(len(pattern.findall(Path(path).read_text())) for path in files)


def check_reported(number, mutant, source):
    path, line, anchor = mutant["reported"]
    lines = (source / path).read_text().splitlines()
    if line > len(lines) or anchor not in lines[line - 1]:
        raise CheckError(f"mutant {number}: {path}:{line} no longer reads '{anchor}', so the table is out of date")


def apply_edits(text, edits, where):
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            raise CheckError(f"{where}: {count} places for the edit {old.strip()!r}, expected 1")
        text = text.replace(old, new)
    return text


def write_variant(folder, files, source, number=None):
    """Copy the RTL into folder, mutated if number is given, and return its file list."""
    rtl = folder / "rtl"
    rtl.mkdir(parents=True)
    for path in files:
        shutil.copyfile(source / path, rtl / Path(path).name)
    listed = [rtl / Path(path).name for path in files]
    if number is None:
        return listed

    mutant = MUTANTS[number]
    check_reported(number, mutant, source)
    where = f"mutant {number}"
    leaf = module_name(mutant["file"])
    text = apply_edits((rtl / f"{leaf}.sv").read_text(), mutant["edits"], where)

    if not mutant["path"]:
        if count_instances([source / path for path in files], leaf) != (0 if leaf == TOP else 1):
            raise CheckError(f"{where}: {leaf} is not instantiated exactly once, so the edit needs a path")
        (rtl / f"{leaf}.sv").write_text(text)
        target = leaf
    else:
        # Every module on the path is copied under a new name, from the leaf up.
        suffix = f"_m{number}"
        chain = [TOP] + [module for _instance, module in mutant["path"]]
        if chain[-1] != leaf:
            raise CheckError(f"{where}: the path ends at {chain[-1]}, not at {leaf}")
        copies = {leaf: rename_module(text, leaf, leaf + suffix, where)}
        for level in range(len(chain) - 2, -1, -1):
            module = chain[level]
            child = chain[level + 1]
            body = rename_instance((rtl / f"{module}.sv").read_text(), child, mutant["path"][level][0],
                                   child + suffix, where)
            copies[module] = body if module == TOP else rename_module(body, module, module + suffix, where)
        for module, body in copies.items():
            if module == TOP:
                (rtl / f"{TOP}.sv").write_text(body)
            else:
                copy = rtl / f"{module}{suffix}.sv"
                copy.write_text(body)
                listed.insert(listed.index(rtl / f"{module}.sv") + 1, copy)
        target = leaf + suffix

    clock, condition = mutant["active"]
    monitor = folder / "tf_mutant_monitor.sv"
    monitor.write_text(MONITOR + f"\nbind {target} tf_mutant_monitor #(.NAME(\"{number}\")) u_mutant_monitor (\n"
                       f"  .clk    ({clock}),\n"
                       f"  .active ({condition})\n"
                       f");\n")
    return listed + [monitor]


# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

def run_name(plusargs):
    words = plusargs.split()
    name = []
    for word in words:
        key, _, value = word.lstrip("+").partition("=")
        name.append(value if key == "test" else f"{key}{value}")
    return "_".join(name)


def read_design(path):
    try:
        design = json.loads(Path(path).read_text())
        files = design["files"]
        bench = design["bench"]
        bench_files = bench["files"]
        plusargs = bench["plusargs"]
        period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == PERIOD_CLOCK)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        raise CheckError(f"cannot read {path}: {error}")
    if bench.get("top") != BENCH_TOP or not plusargs:
        raise CheckError(f"{path}: bench top {bench.get('top')} with {len(plusargs)} runs, expected {BENCH_TOP}")
    runs = [(run_name(words), f"{words} +period_ns={period:g}") for words in plusargs]
    if len({name for name, _words in runs}) != len(runs):
        raise CheckError(f"{path}: two bench runs share a name")
    return files, bench_files, runs


def simulate(template, folder, name, plusargs, seconds):
    trace = folder / f"{name}.trace"
    command = (template.replace("@FILES@", shlex.quote(str(folder / "files.f")))
                       .replace("@DIR@", shlex.quote(str(folder)))
                       .replace("@RUN@", shlex.quote(name))
                       .replace("@PLUSARGS@", f"{plusargs} +trace_outputs={shlex.quote(str(trace))}"))
    start = time.monotonic()
    process = subprocess.Popen(command, shell=True, start_new_session=True, stdin=subprocess.DEVNULL)
    try:
        status = process.wait(timeout=seconds)
    except subprocess.TimeoutExpired:
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
        process.wait()
        status = "time-out"
    return {"status": status, "seconds": time.monotonic() - start}


def read_run(folder, name, result, number=None):
    """Judge one run and return its trace lines, or the reason it cannot be used."""
    log = folder / f"{name}.log"
    trace = folder / f"{name}.trace"
    result["bench"] = None
    result["active"] = None
    result["errors"] = []
    result["rules"] = None
    result["rule_first"] = None
    if not log.is_file():
        return None, "no log"
    text = log.read_text(errors="replace")
    result["errors"] = ERROR_LINE.findall(text)
    bench = BENCH_RESULT.findall(text)
    result["bench"] = bench[-1] if bench else None
    active = [int(count) for mutant, count in MUTANT_ACTIVE.findall(text) if int(mutant) == number]
    if len(active) == 1:
        result["active"] = active[0]
    rules = SRAM_RULES.findall(text)
    if len(rules) == 1:
        result["rules"] = dict(zip(SRAM_FIELDS, (int(field) for field in rules[0])))
    first = SRAM_RULE_ERROR.search(text)
    if first:
        result["rule_first"] = first.group(1)
    if result["status"] == "time-out":
        return None, f"time-out after {result['seconds']:.0f} s"
    if not bench:
        return None, f"no BENCH line, exit {result['status']}"
    if result["rules"] is None:
        return None, f"{len(rules)} SRAM pin rule summaries, expected 1"
    if not trace.is_file():
        return None, "no trace"
    lines = trace.read_text().splitlines()
    if not lines:
        return None, "empty trace"
    last = -1.0
    for index, line in enumerate(lines, 1):
        match = TRACE_LINE.match(line)
        if not match:
            return None, f"trace line {index} unparsed: {line[:80]!r}"
        moment = float(match.group(1))
        if moment <= last:
            return None, f"trace line {index} goes back in time"
        last = moment
    return lines, None


def rule_problem(name, result):
    """Why the SRAM pin rules of a run are not clean, or None."""
    rules = result["rules"]
    expected = BIST_STARTS.get(name, 0)
    if rules["macros"] == 0:
        return "no SRAM macro carries the pin rule checker"
    if rules["violations"]:
        return f"{rules['violations']} SRAM pin rule errors, first: {result['rule_first']}"
    if rules["bists"] != expected:
        return f"{rules['bists']} BISTs seen at the SRAM pins, expected {expected}"
    if rules["changes"] != 2 * rules["bists"] * rules["macros"]:
        return f"{rules['changes']} BIST_EN changes for {rules['bists']} BISTs on {rules['macros']} macros"
    return None


def first_difference(base, other):
    for number, (left, right) in enumerate(zip(base, other), 1):
        if left != right:
            left_fields = left.split()
            right_fields = right.split()
            if left_fields[0] != right_fields[0]:
                return number, f"line {number} at {left_fields[0]} ns against {right_fields[0]} ns"
            ports = [f"{port} {a} -> {b}" for port, a, b in zip(PORTS, left_fields[1:], right_fields[1:]) if a != b]
            return number, f"line {number} at {left_fields[0]} ns: {', '.join(ports)}"
    if len(base) != len(other):
        return min(len(base), len(other)) + 1, f"{len(other)} lines against {len(base)}"
    return None, None


def join_numbers(numbers):
    words = [str(number) for number in numbers]
    return words[0] if len(words) == 1 else f"{', '.join(words[:-1])} and {words[-1]}"


def count_differences(base, other):
    return sum(1 for left, right in zip(base, other) if left != right) + abs(len(base) - len(other))


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutants", type=int, nargs="+", help="mutant numbers of the sign-off's draw")
    parser.add_argument("--out", required=True, help="folder for the copies, logs and traces")
    parser.add_argument("--simulate", required=True,
                        help="command of one run, with @FILES@, @DIR@, @RUN@ and @PLUSARGS@ in place")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--probe", action="append", required=True,
                        help="probe file compiled after the bench files, in order (repeatable)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seconds", type=float, default=600.0, help="wall-time limit of one run")
    parser.add_argument("--refusal", action="store_true",
                        help="pass only if every mutant changes a trace in at least one run")
    args = parser.parse_args()

    source = Path.cwd()
    out = Path(args.out)
    label = "refusal" if args.refusal else "survivor"
    try:
        for number in args.mutants:
            if number not in MUTANTS:
                raise CheckError(f"mutant {number} is not in the table of {Path(__file__).name}")
        for token in ("@FILES@", "@DIR@", "@RUN@", "@PLUSARGS@"):
            if token not in args.simulate:
                raise CheckError(f"--simulate has no {token}")
        files, bench_files, runs = read_design(args.design)
        for path in args.probe:
            if not Path(path).is_file():
                raise CheckError(f"no probe file {path}")
            if path in bench_files:
                raise CheckError(f"{path} is a bench file of {args.design}, not a probe")
        for number in args.mutants:
            for name in MUTANTS[number].get("caught", ()):
                if name not in {run for run, _plusargs in runs}:
                    raise CheckError(f"mutant {number}: run {name} is not a bench run of {args.design}")

        if out.exists():
            shutil.rmtree(out)
        variants = ["base"] + [f"m{number}" for number in args.mutants]
        for variant in variants:
            folder = out / variant
            number = None if variant == "base" else int(variant[1:])
            listed = write_variant(folder, files, source, number) + [source / path for path in bench_files + args.probe]
            (folder / "files.f").write_text("".join(f"{path}\n" for path in listed))
    except CheckError as error:
        print(f"survivors: FAIL {error}")
        return 1

    summary = []

    def report(line):
        print(line, flush=True)
        summary.append(line)

    for number in args.mutants:
        report(f"survivors: mutant {number}: {MUTANTS[number]['applied']}")

    # The first run of a variant builds its simulation, which its other runs reuse.
    jobs = [(variant, name, plusargs) for variant in variants for name, plusargs in runs]
    results = {}

    def job(item):
        variant, name, plusargs = item
        results[(variant, name)] = simulate(args.simulate, out / variant, name, plusargs, args.seconds)

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        list(pool.map(job, [item for item in jobs if item[1] == runs[0][0]]))
        list(pool.map(job, [item for item in jobs if item[1] != runs[0][0]]))
    elapsed = time.monotonic() - start

    failures = []
    base_lines = {}
    for name, _plusargs in runs:
        result = results[("base", name)]
        lines, problem = read_run(out / "base", name, result)
        if problem is None:
            problem = rule_problem(name, result)
        if problem is None and result["bench"] != "PASS":
            problem = f"BENCH {result['bench']}, exit {result['status']}"
        if problem is None and result["status"] != 0:
            problem = f"exit {result['status']}"
        if problem:
            failures.append(f"base {name}: {problem}")
            report(f"survivors: {'base':<12} {name:<16} FAIL {problem}")
        else:
            base_lines[name] = lines
            rules = result["rules"]
            report(f"survivors: {'base':<12} {name:<16} pass   {len(lines):7d} lines  {'':21}{result['seconds']:5.0f} s"
                   f"  {rules['macros']} macros, {rules['edges']} armed edges, {rules['bists']} BISTs")

    changed = {number: 0 for number in args.mutants}
    caught = {number: 0 for number in args.mutants}
    for number in args.mutants:
        variant = f"m{number}"
        for name, _plusargs in runs:
            result = results[(variant, name)]
            lines, problem = read_run(out / variant, name, result, number)
            head = f"survivors: {label + ' ' + str(number):<12} {name:<16}"
            if problem is None and result["active"] is None:
                problem = "no count from the mutant monitor"
            if problem is None and name not in base_lines:
                problem = "no base trace to compare with"
            if problem:
                failures.append(f"{label} {number} {name}: {problem}")
                report(f"{head} FAIL {problem}")
                continue

            ending = f"BENCH {result['bench']}, exit {result['status']}"
            rules = result["rules"]
            issue = rule_problem(name, result)
            if issue:
                ending += f", {issue}"
            if result["errors"]:
                first = " ".join(result["errors"][0].split())
                ending += f", {len(result['errors'])} errors in the log, first: {first}"
            where, text = first_difference(base_lines[name], lines)

            # A caught run is judged by the SRAM pin rules alone, which must
            # have seen the run's BIST and failed the run.
            if name in MUTANTS[number].get("caught", ()):
                trace = "trace same" if where is None else f"trace differs from {text}"
                expected = BIST_STARTS.get(name, 0)
                if rules["violations"] and rules["bists"] == expected and result["status"] != 0:
                    caught[number] += 1
                    report(f"{head} caught by {rules['violations']} SRAM pin rule errors, first: {result['rule_first']}; "
                           f"BENCH {result['bench']}, exit {result['status']}, {trace}, active {result['active']} cycles")
                else:
                    failures.append(f"{label} {number} {name}: not caught by the SRAM pin rules")
                    report(f"{head} FAIL not caught, {rules['violations']} SRAM pin rule errors, "
                           f"{rules['bists']} BISTs of {expected}; {ending}, {trace}")
                continue

            if where is not None:
                changed[number] += 1
                report(f"{head} DIFFERS in {count_differences(base_lines[name], lines)} lines, first {text}; "
                      f"{ending}, active {result['active']} cycles")
                if not args.refusal:
                    failures.append(f"{label} {number} {name}: trace differs")
            elif result["bench"] != "PASS" or result["status"] != 0 or issue:
                report(f"{head} same   {len(lines):7d} lines  active {result['active']:7d} cycles, but {ending}")
                if not args.refusal:
                    failures.append(f"{label} {number} {name}: {ending}")
            else:
                report(f"{head} same   {len(lines):7d} lines  active {result['active']:7d} cycles "
                       f"{result['seconds']:5.0f} s")

    report(f"survivors: {len(jobs)} runs in {elapsed:.0f} s")
    if args.refusal:
        for number in args.mutants:
            if changed[number]:
                report(f"survivors: refusal {number} changed the trace of {changed[number]} of {len(runs)} runs")
            else:
                failures.append(f"refusal {number}: no trace differs, so the comparison missed a caught mutant")

    for line in failures:
        report(f"survivors: FAIL {line}")
    if args.refusal and not failures:
        report("survivors: refusal case PASS, every mutant changed an output trace")
    elif not failures:
        held = [number for number in args.mutants if caught[number]]
        kept = [number for number in args.mutants if not caught[number]]
        if held:
            report(f"survivors: PASS, the SRAM pin rules fail every BIST run of mutants {join_numbers(held)} "
                   f"({', '.join(BIST_RUNS)}), whose other runs keep their output traces")
        if kept:
            report(f"survivors: PASS, mutants {join_numbers(kept)} leave every output trace of {len(runs)} runs unchanged")
    (out / "summary.txt").write_text("".join(f"{line}\n" for line in summary))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
