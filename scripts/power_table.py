#!/usr/bin/env python3
# ============================================================================
# power_table.py
# Workload power tables by class and module
# ============================================================================
"""Write the workload power tables of both levels, by class and by module."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_check import CheckError, limits, read_power  # noqa: E402

CLASSES = ("clock", "sequential", "combinational", "macro")
COLUMNS = ("clock tree", "sequential", "combinational", "macro", "leakage", "total")
CORNER_NAMES = {"slow": "slow (1.08 V, 125 C)", "typ": "typical (1.20 V, 25 C)", "fast": "fast (1.32 V, -40 C)"}

# Names that synthesis and the layout steps give, which carry no module
ANONYMOUS = re.compile(r"^(_\d+_|clockgate\$_\d+|[a-zA-Z_]+\d+|clkbuf_\S+|clknet_\S+)$")
SCOPE = re.compile(r"^(u_\w+|g_\w+)(\[\d+\])*$")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s(){}]+)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


# ----------------------------------------------------------------------------
# Instance tables
# ----------------------------------------------------------------------------

def read_instances(path):
    """Rows (name, cell, class, internal, switching, leakage) in mW."""
    rows = []
    try:
        with open(path) as table:
            header = next(table).rstrip("\n").split("\t")
            if header[:3] != ["instance", "cell", "class"]:
                raise CheckError(f"cannot read instance table {path}: header {header}")
            for line in table:
                name, cell, kind, internal, switching, leakage = line.rstrip("\n").split("\t")
                if kind not in CLASSES:
                    raise CheckError(f"instance table {path}: class {kind} of {name}")
                rows.append((name, cell, kind, 1000.0 * float(internal),
                             1000.0 * float(switching), 1000.0 * float(leakage)))
    except FileNotFoundError:
        raise CheckError(f"no instance table {path}")
    except (OSError, ValueError, StopIteration) as error:
        raise CheckError(f"cannot read instance table {path}: {error}")
    if not rows:
        raise CheckError(f"instance table {path} is empty")
    return rows


def split_classes(rows, skip=()):
    """Dynamic power of each class, leakage and total, in mW."""
    split = dict.fromkeys(COLUMNS + ("standard cells",), 0.0)
    names = {"clock": "clock tree"}
    for name, _cell, kind, internal, switching, leakage in rows:
        if name in skip:
            continue
        split[names.get(kind, kind)] += internal + switching
        split["leakage"] += leakage
        split["total"] += internal + switching + leakage
        if kind != "macro":
            split["standard cells"] += internal + switching + leakage
    return split


def checked_split(directory, run, instance, skip=()):
    """Class split of one report, held against the timer's own total."""
    base = Path(directory) / f"{run}.{instance}"
    rows = read_instances(f"{base}.instances.tsv")
    cells, macros = read_power(f"{base}.json")
    split = split_classes(rows, skip)
    whole = split_classes(rows)["total"]
    if abs(whole - cells - macros) > 0.01 * max(cells + macros, 1e-6):
        raise CheckError(f"{base}.instances.tsv sums to {whole:.3f} mW, report {cells + macros:.3f} mW")
    return rows, split


# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------

def output_pins(liberty_files):
    """Output pins of each cell in the Liberty files."""
    outputs = defaultdict(set)
    cell = pin = None
    for path in liberty_files:
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'^\s*(?:pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'^\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def read_connections(path, outputs):
    """Instances with the nets they drive and the nets they read."""
    drives = {}
    reads = defaultdict(list)
    statement = []
    with open(path) as netlist:
        for line in netlist:
            if not statement:
                match = STATEMENT.match(line)
                if not match or match.group(1) in KEYWORDS:
                    continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = STATEMENT.match(text)
            cell, name = match.group(1), match.group(2).lstrip("\\")
            driven = []
            for pin, nets in PIN.findall(text):
                members = nets.strip("{}").split(",") if nets.startswith("{") else [nets]
                for net in (member.strip().lstrip("\\") for member in members):
                    if not net or net.startswith(("1'b", "0'b")):
                        continue
                    if pin in outputs.get(cell, ()):
                        driven.append(net)
                    else:
                        reads[net].append(name)
            drives[name] = driven
    return drives, reads


def scope_of(name):
    """Module path held in a cell's name, or None for a name without one."""
    if "." not in name and ANONYMOUS.match(name):
        return None
    path = []
    for part in re.split(r"\.(?![^\[]*\])", name)[:-1]:
        if not SCOPE.match(part):
            break
        path.append(part)
    return tuple(path)


def common(paths):
    paths = list(paths)
    if not paths:
        return ()
    first = paths[0]
    length = len(first)
    for path in paths[1:]:
        length = min(length, len(path))
        for index in range(length):
            if path[index] != first[index]:
                length = index
                break
    return first[:length]


def owners(drives, reads):
    """Module of every instance. A cell whose name carries none belongs to
    the deepest module that holds all cells its outputs reach."""
    owner = {}
    for name in drives:
        scope = scope_of(name)
        if scope is not None:
            owner[name] = scope
    for start in drives:
        if start in owner:
            continue
        stack = [(start, False)]
        visiting = set()
        while stack:
            name, expanded = stack.pop()
            if name in owner:
                continue
            sinks = [sink for net in drives.get(name, ()) for sink in reads.get(net, ())]
            if expanded:
                owner[name] = common(owner.get(sink, ()) for sink in sinks if sink not in visiting or sink in owner)
                visiting.discard(name)
                continue
            visiting.add(name)
            stack.append((name, True))
            for sink in sinks:
                if sink not in owner and sink not in visiting:
                    stack.append((sink, False))
    return owner


def module_rows(rows, owner, depth, skip=()):
    """Power by module path, cut to a depth, with generate indices folded."""
    table = defaultdict(lambda: dict.fromkeys(COLUMNS + ("cells",), 0.0))
    names = {"clock": "clock tree"}
    for name, _cell, kind, internal, switching, leakage in rows:
        if name in skip:
            continue
        path = owner.get(name, ())[:depth]
        module = ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in path) or "(own logic)"
        entry = table[module]
        entry[names.get(kind, kind)] += internal + switching
        entry["leakage"] += leakage
        entry["total"] += internal + switching + leakage
        entry["cells"] += 1
    return table


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def grid(header, body):
    """An RST simple table."""
    widths = [max(len(str(row[index])) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) if index == 0 else str(text).rjust(width)
                             for index, (text, width) in enumerate(zip(header, widths))), rule]
    for row in body:
        lines.append("  ".join(str(text).ljust(width) if index == 0 else str(text).rjust(width)
                               for index, (text, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return lines


def figures(split):
    return [f"{split[column]:.2f}" for column in COLUMNS]


def write_table(args):
    engine_dir = Path(args.engine_dir)
    top_dir = Path(args.top_dir)
    engines = set(args.instances)
    lines = ["Workload power", "==============", ""]
    lines += [f"Power of the routed engine and top layouts over the steady window of each bench run, "
              f"in mW. Clock tree holds the clock buffers, inverters and gates, and each class "
              f"but leakage is internal and switching power.", ""]
    shares = []
    module_tables = {}

    if args.engine_netlist:
        outputs = output_pins(args.liberty)
        engine_owner = owners(*read_connections(args.engine_netlist, outputs))
        top_owner = owners(*read_connections(args.top_netlist, outputs)) if args.top_netlist else {}
    else:
        engine_owner = top_owner = {}

    section = 0
    for corner in args.corners:
        section += 1
        name = CORNER_NAMES.get(corner, corner)
        title = f"{section}. {name[0].upper()}{name[1:]} corner"
        lines += [title, "-" * len(title), ""]
        standard = {}
        for number, run in enumerate(args.runs, 1):
            body = []
            total = dict.fromkeys(COLUMNS + ("standard cells",), 0.0)
            engine_modules = []
            for instance in args.instances:
                rows, split = checked_split(engine_dir / corner, run, instance)
                engine_modules.append(module_rows(rows, engine_owner, args.depth))
                body.append([instance] + figures(split))
                for column in total:
                    total[column] += split[column]
            rows, split = checked_split(top_dir / corner, run, args.top_instance, skip=engines)
            top_modules = module_rows(rows, top_owner, args.depth, skip=engines)
            body.append(["top's own"] + figures(split))
            for column in total:
                total[column] += split[column]
            body.append(["total"] + figures(total))
            standard[run] = total["standard cells"]
            lines += [f"The {run} run gives the following power at the {corner} corner.", ""]
            lines += [f"{section}.{number}. {run.capitalize()}", ""]
            lines += grid(["part"] + list(COLUMNS), body) + [""]
            module_tables[(corner, run)] = (engine_modules, top_modules)

        full = standard.get(args.full)
        if not full:
            raise CheckError(f"no full-load run {args.full} at the {corner} corner")
        for run in args.runs:
            limit = args.limit.get(run)
            if limit is None:
                continue
            share = standard[run] / full
            verdict = "within" if share <= limit else "over"
            shares.append([corner, run, f"{standard[run]:.2f}", f"{full:.2f}",
                           f"{100 * share:.1f} %", f"{100 * limit:.0f} %", verdict])

    section += 1
    title = f"{section}. Share of full load"
    lines += [title, "-" * len(title), ""]
    lines += ["Idle and partial load are held against full load in standard-cell power, "
              "that is the total without the SRAM macros and their leakage.", ""]
    lines += grid(["corner", "run", "cells mW", "full mW", "share", "limit", "verdict"], shares) + [""]

    if engine_owner:
        section += 1
        title = f"{section}. Engine power by module"
        lines += [title, "-" * len(title), ""]
        lines += [f"The four engines of the {args.full} run are summed by module at the "
                  f"{args.corners[0]} corner below. A cell that synthesis named anew is given to "
                  f"the deepest module holding every cell that its outputs reach.", ""]
        engine_modules, top_modules = module_tables[(args.corners[0], args.full)]
        lines += grid(["module"] + list(COLUMNS) + ["cells"],
                      module_body(engine_modules, len(args.instances))) + [""]
        section += 1
        title = f"{section}. Top power by module"
        lines += [title, "-" * len(title), ""]
        lines += [f"The top's own logic in the {args.full} run at the {args.corners[0]} corner "
                  f"is split as follows.", ""]
        lines += grid(["module"] + list(COLUMNS) + ["cells"], module_body([top_modules], 1)) + [""]
        write_modules(args.modules_out, module_tables, args.instances)

    Path(args.out).write_text("\n".join(lines))
    for row in shares:
        print(f"power table: {row[0]} {row[1]} standard cells at {row[4]} of full load, limit {row[5]}, {row[6]}")
    print(f"power table: written to {args.out}")
    return True


def module_body(tables, count):
    merged = defaultdict(lambda: dict.fromkeys(COLUMNS + ("cells",), 0.0))
    for table in tables:
        for module, entry in table.items():
            for key, value in entry.items():
                merged[module][key] += value
    body = []
    for module, entry in sorted(merged.items(), key=lambda item: -item[1]["total"]):
        if entry["total"] < 0.05 * count:
            continue
        body.append([module] + figures(entry) + [f"{entry['cells'] / count:.0f}"])
    return body


def write_modules(path, module_tables, instances):
    if not path:
        return
    with open(path, "w") as table:
        table.write("corner\trun\tpart\tmodule\t" + "\t".join(column.replace(" ", "_") + "_mw" for column in COLUMNS)
                    + "\tcells\n")
        for (corner, run), (engine_modules, top_modules) in module_tables.items():
            for instance, modules in list(zip(instances, engine_modules)) + [("top", top_modules)]:
                for module, entry in sorted(modules.items()):
                    table.write(f"{corner}\t{run}\t{instance}\t{module}\t"
                                + "\t".join(f"{entry[column]:.5f}" for column in COLUMNS)
                                + f"\t{entry['cells']:.0f}\n")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--engine-dir", required=True)
    parser.add_argument("--top-dir", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--top-instance", default="dut")
    parser.add_argument("--full", default="workload")
    parser.add_argument("--limit", type=limits, default={"idle": 0.15, "partial": 0.40})
    parser.add_argument("--engine-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--modules-out")
    args = parser.parse_args()
    try:
        passed = write_table(args)
    except CheckError as error:
        print(f"FAIL power table: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
