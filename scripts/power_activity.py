#!/usr/bin/env python3
# ============================================================================
# power_activity.py
# Activity settings from an RTL or a netlist dump
# ============================================================================
"""Turn an RTL value dump into activity settings for a layout netlist.

The layout netlist is flat, and a register there keeps the RTL name of the
bit it holds with a suffix from synthesis (u_manager.state[2]$_DFF_PN0_).
Only registers and input ports are set. The timer carries their activity
through the logic between.

With --gate-log the dump is one of the routed netlists themselves, which
names every net, and the router reads it whole. Only its scopes, window and
clock edges are checked and written down then.
"""

import argparse
import re
import sys
from pathlib import Path

REGISTER_CELL = re.compile(r"^\s*(sg13g2_s?df\w+)\s+(\\\S+|\S+)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INDEX = re.compile(r"^(.*?)((?:\[\d+\])*)$")
ELEMENT = re.compile(r"^(\w+)((?:\[\d+\])+)$")
PORT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path, module):
    """Registers (name, cell, output pins) and input ports of one module."""
    registers = []
    ports = []
    inside = False
    found = False
    pending = None
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                if re.match(rf"^\s*module\s+{re.escape(module)}\b", line):
                    inside = True
                    found = True
                continue
            if re.match(r"^\s*endmodule", line):
                break
            port = PORT.match(line)
            if port:
                msb, lsb, name = port.groups()
                if msb is None:
                    ports.append(name)
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    ports.extend(f"{name}[{bit}]" for bit in range(low, high + 1))
                continue
            cell = REGISTER_CELL.match(line)
            if cell:
                name = cell.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                pending = [name, cell.group(1), set(), line]
            elif pending is not None:
                pending[3] += line
            if pending is not None and ";" in pending[3]:
                pending[2] = set(PIN.findall(pending[3])) & {"Q", "Q_N"}
                registers.append(tuple(pending[:3]))
                pending = None
    if not found:
        raise ValueError(f"no module {module} in {path}")
    return registers, ports


def rtl_bit(register_name):
    """RTL bit name of a register: the name without the synthesis suffix."""
    return SUFFIX.sub("", register_name)


# ----------------------------------------------------------------------------
# Dump
# ----------------------------------------------------------------------------

def split_bit(name):
    """Split a.b.x[2][5] into (a.b.x[2], 5), and a.b.y into (a.b.y, None)."""
    base, indices = INDEX.match(name).groups()
    if not indices:
        return name, None
    last = indices.rfind("[")
    return base + indices[:last], int(indices[last + 1:-1])


class Dump:
    """Toggle count and high time of the wanted bits of a value dump."""

    def __init__(self, path, wanted):
        self.path = path
        self.wanted = wanted
        self.codes = {}
        self.toggles = {}
        self.high = {}
        self.start = None
        self.end = None
        self.scale_ns = None
        self.elements = []
        self.read()

    def declare(self, scope, code, name, width, range_text):
        prefix = ".".join(scope)
        if range_text:
            msb, lsb = (int(value) for value in range_text.strip("[]").split(":"))
        else:
            msb = lsb = None
        bits = []
        if msb is None or (width == 1 and msb == lsb and f"{prefix}.{name}" in self.wanted):
            key = f"{prefix}.{name}"
            bits.append(key if key in self.wanted else None)
        else:
            step = -1 if msb >= lsb else 1
            for bit in range(msb, lsb + step, step):
                key = f"{prefix}.{name}[{bit}]"
                bits.append(key if key in self.wanted else None)
        if any(bits):
            self.codes.setdefault(code, []).append(bits)
        element = ELEMENT.match(name)
        if element and msb is not None:
            indices = tuple(int(index) for index in re.findall(r"\[(\d+)\]", element.group(2)))
            self.elements.append((prefix, element.group(1), indices, code, msb, lsb))

    # Synthesis flattens all but the first index of an unpacked array with
    # the packed bits (u_merge.store[1][1855] for store[2][4][8] of 58 bits),
    # taken here as row-major with element 0 in the low bits. Such aliases
    # only fill names that the dump does not give directly.
    def flattened_aliases(self):
        sizes = {}
        for prefix, base, indices, _code, _msb, _lsb in self.elements:
            key = (prefix, base, len(indices))
            known = sizes.setdefault(key, [0] * len(indices))
            for position, index in enumerate(indices):
                known[position] = max(known[position], index + 1)
        for prefix, base, indices, code, msb, lsb in self.elements:
            if len(indices) < 2:
                continue
            size = sizes[(prefix, base, len(indices))]
            width = abs(msb - lsb) + 1
            linear = 0
            for position in range(1, len(indices)):
                linear = linear * size[position] + indices[position]
            lead = "".join(f"[{index}]" for index in indices[:1])
            step = -1 if msb >= lsb else 1
            bits = []
            for bit in range(msb, lsb + step, step):
                key = f"{prefix}.{base}{lead}[{linear * width + bit - min(msb, lsb)}]"
                bits.append(key if key in self.wanted and key not in self.direct else None)
            if any(bits):
                self.codes.setdefault(code, []).append(bits)

    def read(self):
        scope = []
        values = {}
        changed = {}
        now = 0
        with open(self.path) as dump:
            for line in dump:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    width = int(words[2])
                    range_text = words[5] if len(words) > 6 and words[5].startswith("[") else None
                    self.declare(scope, words[3], words[4], width, range_text)
                elif words[0] == "$timescale":
                    text = " ".join(words[1:]) if len(words) > 2 else dump.readline()
                    self.scale_ns = timescale_ns(text)
                elif words[0] == "$enddefinitions":
                    break
            self.direct = {key for groups in self.codes.values() for bits in groups for key in bits if key}
            self.flattened_aliases()
            if self.scale_ns is None:
                raise ValueError(f"no timescale in {self.path}")

            for line in dump:
                head = line[0]
                if head == "#":
                    now = int(line[1:])
                    if self.start is None:
                        self.start = now
                    continue
                if head == "$":
                    if line.startswith("$dumpoff"):
                        self.end = now
                        break
                    continue
                if head in "bB":
                    text, code = line[1:].split()
                elif head in "01xXzZ":
                    text, code = head, line[1:].strip()
                else:
                    continue
                if code not in self.codes:
                    continue
                for bits in self.codes[code]:
                    width = len(bits)
                    text_bits = text.rjust(width, "0" if text[0] in "01" else text[0])[-width:]
                    for position, key in enumerate(bits):
                        if key is None:
                            continue
                        value = text_bits[position]
                        previous = values.get(key)
                        if previous == value:
                            continue
                        if previous == "1":
                            self.high[key] = self.high.get(key, 0) + now - changed[key]
                        if previous in ("0", "1") and value in ("0", "1"):
                            self.toggles[key] = self.toggles.get(key, 0) + 1
                        values[key] = value
                        changed[key] = now
        if self.start is None:
            raise ValueError(f"no values in {self.path}")
        if self.end is None:
            self.end = now
        for key, value in values.items():
            if value == "1":
                self.high[key] = self.high.get(key, 0) + self.end - changed[key]
        self.seen = set(values)

    @property
    def window_ns(self):
        return (self.end - self.start) * self.scale_ns

    def activity(self, key):
        """Density in transitions per ns and duty, or None if not dumped."""
        if key not in self.seen:
            return None
        span = self.end - self.start
        return self.toggles.get(key, 0) / self.window_ns, self.high.get(key, 0) / span


def timescale_ns(text):
    match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
    if not match:
        raise ValueError(f"unreadable timescale {text!r}")
    unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
    return int(match.group(1)) * unit


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def tcl_name(name):
    return "{" + name + "}"


def write_scope(dump, scope, registers, ports, clocks, out):
    lines = []
    matched = 0
    for name, _cell, outputs in registers:
        found = dump.activity(f"{scope}.{rtl_bit(name)}")
        if found is None:
            continue
        matched += 1
        density, duty = found
        for pin in sorted(outputs):
            pin_duty = duty if pin == "Q" else 1.0 - duty
            lines.append(f"set_power_activity -pins [get_pins {tcl_name(name + '/' + pin)}] "
                         f"-density {density:.6g} -duty {pin_duty:.4f}")

    ports_set = 0
    for port in ports:
        if port in clocks:
            continue
        found = dump.activity(f"{scope}.{port}")
        if found is None:
            continue
        ports_set += 1
        density, duty = found
        lines.append(f"set_power_activity -input_ports [get_ports {tcl_name(port)}] "
                     f"-density {density:.6g} -duty {duty:.4f}")

    # The first clock is the one whose edges the power run uses.
    clock_edges = None
    if clocks:
        key = f"{scope}.{clocks[0]}"
        if key not in dump.seen:
            raise ValueError(f"clock {key} is not in {dump.path}")
        clock_edges = (dump.toggles.get(key, 0) + 1) // 2

    header = [
        f"set activity_window_ns {dump.window_ns:.3f}",
        f"set activity_registers {len(registers)}",
        f"set activity_registers_matched {matched}",
        f"set activity_ports_set {ports_set}",
        f"set activity_clock_edges {clock_edges if clock_edges is not None else -1}",
    ]
    out.write_text("\n".join(header + lines) + "\n")
    return matched, ports_set, clock_edges


# ----------------------------------------------------------------------------
# Netlist dump
# ----------------------------------------------------------------------------

WINDOW_LINE = re.compile(r"^POWER_WINDOW .* ns ([0-9.]+) to ([0-9.]+)\s*$")
EDGES_LINE = re.compile(r"^POWER_EDGES (\S+) (\w+) (\d+)\s*$")
TAIL_BYTES = 64 << 20


def dump_header(path):
    """Variables of each dotted scope, the timescale in ns and the header's end."""
    scope = []
    variables = {}
    scale_ns = None
    with open(path, "rb") as dump:
        for raw in dump:
            words = raw.decode("utf-8", "replace").split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
                variables.setdefault(".".join(scope), 0)
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                variables[".".join(scope)] = variables.get(".".join(scope), 0) + 1
            elif words[0] == "$timescale":
                text = " ".join(words[1:]) if len(words) > 2 else dump.readline().decode()
                scale_ns = timescale_ns(text)
            elif words[0] == "$enddefinitions":
                return variables, scale_ns, dump.tell()
    raise ValueError(f"no end of definitions in {path}")


def dump_times(path, body):
    """First time of the body, the time of $dumpoff, and the times before it."""
    size = Path(path).stat().st_size
    with open(path, "rb") as dump:
        dump.seek(body)
        first = None
        for _ in range(1000):
            line = dump.readline()
            if not line:
                break
            if line.startswith(b"#"):
                first = int(line[1:])
                break
        dump.seek(max(body, size - TAIL_BYTES))
        tail = dump.read()
    off = tail.rfind(b"\n$dumpoff")
    if first is None:
        raise ValueError(f"{path} holds no value changes")
    if off < 0:
        raise ValueError(f"{path} has no $dumpoff in its last {TAIL_BYTES >> 20} MB; the run did not close its window")
    times = [int(line[1:]) for line in tail[:off].split(b"\n") if line.startswith(b"#")]
    if not times:
        raise ValueError(f"{path} has no time step before its $dumpoff")
    return first, times[-1], times


def gate_settings(args):
    try:
        log = Path(args.gate_log).read_text(errors="replace").splitlines()
    except OSError as error:
        sys.exit(f"power_activity: cannot read {args.gate_log}: {error}")
    windows = [match.groups() for match in map(WINDOW_LINE.match, log) if match]
    if len(windows) != 1:
        sys.exit(f"power_activity: {len(windows)} POWER_WINDOW lines in {args.gate_log}, not one")
    start_ns, end_ns = (float(value) for value in windows[0])
    edges = {(match.group(1), match.group(2)): int(match.group(3)) for match in map(EDGES_LINE.match, log) if match}

    path = Path(args.vcd)
    if not path.is_file() or path.stat().st_size == 0:
        sys.exit(f"power_activity: no dump {args.vcd}, or an empty one")
    try:
        variables, scale_ns, body = dump_header(args.vcd)
        if scale_ns is None:
            raise ValueError(f"no timescale in {args.vcd}")
        first, off, times = dump_times(args.vcd, body)
    except (OSError, ValueError) as error:
        sys.exit(f"power_activity: cannot read {args.vcd}: {error}")
    begin = round(start_ns / scale_ns)
    end = round(end_ns / scale_ns)
    if first > begin or off < end:
        sys.exit(f"power_activity: {args.vcd} spans {first} to {off}, not the window {begin} to {end}")
    if not any(begin < time < end for time in times):
        sys.exit(f"power_activity: {args.vcd} has no value change within the window {begin} to {end}")

    failed = False
    for pair in args.scope:
        scope, _, out = pair.partition("=")
        if not out:
            sys.exit(f"power_activity: --scope {pair} has no settings file")
        count = variables.get(scope, 0)
        if count < args.min_nets:
            print(f"FAIL activity {scope}: {count} signals in {args.vcd}, below {args.min_nets}")
            failed = True
            continue
        clock_edges = -1
        if args.clock:
            relative = scope.split(".u_bench.", 1)[-1]
            if (relative, args.clock[0]) not in edges:
                print(f"FAIL activity {scope}: no POWER_EDGES line for {args.clock[0]} in {args.gate_log}")
                failed = True
                continue
            clock_edges = edges[(relative, args.clock[0])]
        lines = [
            "set activity_source gate",
            f"set activity_vcd {tcl_name(str(path))}",
            f"set activity_vcd_scope {tcl_name(scope.replace('.', '/'))}",
            f"set activity_begin_time {begin}",
            f"set activity_end_time {end}",
            f"set activity_window_ns {(end - begin) * scale_ns:.3f}",
            f"set activity_signals {count}",
            f"set activity_clock_edges {clock_edges}",
        ]
        Path(out).write_text("\n".join(lines) + "\n")
        edges_text = "" if clock_edges < 0 else f", {clock_edges} {args.clock[0]} edges"
        print(f"activity {scope}: {count} signals of the netlist dump, window {(end - begin) * scale_ns:.1f} ns{edges_text}")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--netlist", help="layout netlist of the level")
    parser.add_argument("--module")
    parser.add_argument("--gate-log", help="log of a netlist run; its dump is read by the router as it is")
    parser.add_argument("--min-nets", type=int, default=1,
                        help="least number of signals that each scope of a netlist dump must hold")
    parser.add_argument("--scope", action="append", required=True, metavar="DUMP_SCOPE=OUT.tcl",
                        help="instance of the module in the dump, dotted, and its settings file")
    parser.add_argument("--clock", action="append", default=[],
                        help="clock port, left to the constraints; the first one's rising edges are counted")
    parser.add_argument("--min-match", type=float, default=0.8,
                        help="least share of registers that must be found in the dump")
    args = parser.parse_args()
    if args.gate_log:
        gate_settings(args)
    if not args.netlist or not args.module:
        parser.error("--netlist and --module are needed without --gate-log")

    try:
        registers, ports = read_netlist(args.netlist, args.module)
    except (OSError, ValueError) as error:
        sys.exit(f"power_activity: cannot read {args.netlist}: {error}")
    if not registers:
        sys.exit(f"power_activity: no registers in {args.module} of {args.netlist}")

    scopes = []
    wanted = set()
    for pair in args.scope:
        scope, _, out = pair.partition("=")
        if not out:
            sys.exit(f"power_activity: --scope {pair} has no settings file")
        scopes.append((scope, Path(out)))
        wanted.update(f"{scope}.{rtl_bit(name)}" for name, _, _ in registers)
        wanted.update(f"{scope}.{port}" for port in ports)

    try:
        dump = Dump(args.vcd, wanted)
    except (OSError, ValueError) as error:
        sys.exit(f"power_activity: cannot read {args.vcd}: {error}")

    failed = False
    for scope, out in scopes:
        try:
            matched, ports_set, clock_edges = write_scope(dump, scope, registers, ports, args.clock, out)
        except ValueError as error:
            sys.exit(f"power_activity: {error}")
        share = matched / len(registers)
        edges = "" if clock_edges is None else f", {clock_edges} {args.clock[0]} edges"
        print(f"activity {scope}: {matched} of {len(registers)} registers ({100 * share:.1f} %), "
              f"{ports_set} ports, window {dump.window_ns:.1f} ns{edges}")
        if share < args.min_match:
            print(f"FAIL activity {scope}: {100 * share:.1f} % of registers matched, "
                  f"below {100 * args.min_match:.0f} %")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
