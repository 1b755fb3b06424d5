#!/usr/bin/env python3
# ============================================================================
# trace_scan.py
# Scan chain tracing of a gate-level netlist
# ============================================================================

import argparse
import os
import re
import sys
from dataclasses import dataclass, field

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"
TEST_MODE = "test_mode"

DEFAULT_LIBERTY = os.path.join(
    os.environ.get("PDK_ROOT", "/opt/pdk"),
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")

# Register that holds the first stage in rtl/tf_reset_sync.sv and rtl/tf_sync.sv
FIRST_STAGE = "stage1"


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


@dataclass
class Cell:
    name: str
    inputs: list = field(default_factory=list)
    outputs: dict = field(default_factory=dict)
    flop: bool = False
    scan_in: str = ""
    scan_enable: str = ""
    scan_out: str = ""
    scan_out_inverted: str = ""
    gate_test: str = ""

    def is_scan_flop(self):
        return bool(self.scan_in and self.scan_enable and (self.scan_out or self.scan_out_inverted))

    # 0 for a buffer, 1 for an inverter, None for anything else
    def inversion(self):
        if self.flop or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = next(iter(self.outputs.values())).replace(" ", "")
        name = self.inputs[0]
        if function in (name, f"({name})"):
            return 0
        if function in (f"!{name}", f"(!{name})", f"{name}'", f"!({name})"):
            return 1
        return None


def read_liberty(path, cells):
    with open(path) as handle:
        text = handle.read()
    tokens = [t for t in LIBERTY_TOKEN.findall(text) if not t.startswith("/*") and t != "\\\n"]
    position = 0
    stack = []
    cell = None
    pin = None
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            kind = stack.pop()
            if kind == "cell":
                cells[cell.name] = cell
                cell = None
            elif kind in ("pin", "bus"):
                pin = None
            position += 1
            continue
        if position + 1 >= len(tokens):
            break
        following = tokens[position + 1]

        # group or complex attribute
        if following == "(":
            close = tokens.index(")", position)
            arguments = [t.strip('"') for t in tokens[position + 2:close] if t != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                stack.append(token)
                if token == "cell":
                    cell = Cell(arguments[0])
                elif token in ("pin", "bus") and cell is not None:
                    pin = {"name": arguments[0], "test": "test_cell" in stack}
                elif token in ("ff", "ff_bank") and cell is not None and "test_cell" not in stack:
                    cell.flop = True
                position = close + 2
            else:
                position = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
            continue

        # simple attribute
        if following == ":":
            value = tokens[position + 2].strip('"') if position + 2 < len(tokens) else ""
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            if pin is None or cell is None:
                continue
            name = pin["name"]
            if token == "direction" and not pin["test"]:
                if value == "input" and name not in cell.inputs:
                    cell.inputs.append(name)
                elif value == "output":
                    cell.outputs.setdefault(name, "")
            elif token == "function" and not pin["test"]:
                cell.outputs[name] = value
            elif token == "clock_gate_test_pin" and value == "true":
                cell.gate_test = name
            elif token == "signal_type" and pin["test"]:
                if value == "test_scan_in":
                    cell.scan_in = name
                elif value == "test_scan_enable":
                    cell.scan_enable = name
                elif value == "test_scan_out":
                    cell.scan_out = name
                elif value == "test_scan_out_inverted":
                    cell.scan_out_inverted = name
            continue
        position += 1
    if stack:
        raise NetlistError(f"{path}: unbalanced braces")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S",
    re.S)


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


def display(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(token):
    size, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ?" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ?" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{b.lower()}" for b in bits]


class Parser:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.tokens = [t for t in VERILOG_TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' before '{token}' "
                               f"(token {self.position})")
        self.position += 1
        return token

    def skip_statement(self):
        depth = 0
        while True:
            token = self.take()
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            elif token == ";" and depth <= 0:
                return

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        if not found:
            raise NetlistError(f"{self.path}: no module")
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_parenthesis_after("#")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    self.declaration_head(module, token)
                    continue
                if token not in (",", "wire", "logic"):
                    module.ports.append(token)
            self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            if token is None:
                raise NetlistError(f"{self.path}: module {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout"):
                self.take()
                self.declaration(module, token)
            elif token in ("wire", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, None)
            elif token == "assign":
                self.take()
                self.assignment(module)
            elif token.startswith(("`", "(*")) or token in ("timeunit", "timeprecision"):
                self.skip_statement()
            else:
                self.instance(module)

    def skip_parenthesis_after(self, token):
        self.take(token)
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1

    # ANSI port list entry
    def declaration_head(self, module, direction):
        while self.peek() in ("wire", "logic", "reg", "signed"):
            self.take()
        width = self.range() if self.peek() == "[" else None
        while self.peek() not in (",", ")"):
            name = self.take()
            module.ports.append(name)
            module.directions[name] = direction
            if width:
                module.ranges[name] = width
            if self.peek() == ",":
                self.take()
                if self.peek() in ("input", "output", "inout"):
                    return

    def declaration(self, module, direction):
        while self.peek() in ("wire", "logic", "reg", "signed"):
            self.take()
        width = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if width:
                module.ranges[name] = width
            if direction:
                module.directions[name] = direction
            if self.peek() == "=":
                self.take()
                right = self.expression(module)
                module.assigns.append((module.bits(name), right))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"{self.path}: unexpected '{token}' in a declaration of {module.name}")

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            module.assigns.append((left, right))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"{self.path}: unexpected '{token}' in an assign of {module.name}")

    def expression(self, module):
        token = self.take()
        if token == "{":
            if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.concatenation(module)
                self.take("}")
                return inner * count
            return self.concatenation(module)
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits(f"'d{token}")
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return module.bits(token)

    def concatenation(self, module):
        bits = []
        while True:
            bits.extend(self.expression(module))
            token = self.take()
            if token == "}":
                return bits
            if token != ",":
                raise NetlistError(f"{self.path}: unexpected '{token}' in a concatenation of {module.name}")

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.skip_parenthesis_after("#")
        name = self.take()
        if self.peek() == "[":
            self.range()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            token = self.take()
            if token == ",":
                continue
            if token != ".":
                raise NetlistError(f"{self.path}: instance {display(name)} of {cell} in {module.name} "
                                   "has positional connections")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, display(name), pins))


# ----------------------------------------------------------------------------
# Synchronizer and TAP names
# ----------------------------------------------------------------------------

RTL_INSTANCE = r"(?<![\w$])({modules})\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\("


def rtl_instance_names(rtl_dir):
    names = {"tf_reset_sync": set(), "tf_sync": set(), "tf_tap": set()}
    pattern = re.compile(RTL_INSTANCE.format(modules="|".join(names)))
    files = sorted(f for f in os.listdir(rtl_dir) if f.endswith((".sv", ".v")))
    for module in ("tf_reset_sync", "tf_sync"):
        path = os.path.join(rtl_dir, f"{module}.sv")
        with open(path) as handle:
            if not re.search(rf"\b{FIRST_STAGE}\b", handle.read()):
                raise NetlistError(f"{path} has no register {FIRST_STAGE}")
    for file in files:
        with open(os.path.join(rtl_dir, file)) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for module, instance in pattern.findall(text):
            names[module].add(instance)
    for module, found in names.items():
        if not found:
            raise NetlistError(f"no instance of {module} in {rtl_dir}")
    return names


def path_parts(name):
    return [part for part in re.split(r"[./]", name) if part]


def under_instance(name, instances):
    return any(part.split("[")[0] in instances for part in path_parts(name)[:-1])


def first_stage_of(name, instances):
    parts = path_parts(name)
    for index in range(1, len(parts)):
        register = re.split(r"[\[$]", parts[index])[0]
        if register == FIRST_STAGE and parts[index - 1].split("[")[0] in instances:
            return True
    return False


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

@dataclass
class Chain:
    index: int
    source: str = ""
    flops: list = field(default_factory=list)
    inversion: int = 0
    error: str = ""


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.summaries = {}
        self.enable_cache = {}
        self.gate_cache = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        conflicts = set()

        def drive(bit, source):
            if bit.startswith("1'b"):
                return
            if bit in drivers:
                conflicts.add(bit)
            drivers[bit] = source

        for bit in module.port_bits("input"):
            drive(bit, ("port", bit))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                drive(target, ("assign", source))
        for instance in module.instances:
            cell = self.cells.get(instance.cell)
            child = self.modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                if cell is not None and pin in cell.outputs:
                    for bit in bits:
                        drive(bit, ("cell", instance, pin))
                elif child is not None and child.directions.get(pin) == "output":
                    for bit, port_bit in zip(bits, child.bits(pin)):
                        drive(bit, ("module", instance, port_bit))
        self.drivers[module.name] = (drivers, conflicts)
        return drivers, conflicts

    def pin_bit(self, instance, port_bit):
        child = self.modules[instance.cell]
        port = port_bit.split("[")[0]
        bits = instance.pins.get(port)
        if not bits:
            return None
        ports = child.bits(port)
        if len(bits) != len(ports):
            raise NetlistError(f"{instance.name}: {len(bits)} bits on port {port} of {len(ports)}")
        return bits[ports.index(port_bit)]

    # Back from one output bit to the input port that feeds it through scan
    # flops, buffers and inverters. Submodule chains are traced once.
    def trace(self, module, out_bit):
        key = (module.name, out_bit)
        if key in self.summaries:
            return self.summaries[key]
        drivers, conflicts = self.driver_map(module)
        chain = Chain(index=-1)
        net = out_bit
        visited = set()
        while True:
            if net in visited:
                chain.error = f"loop at net {display(net)}"
                break
            visited.add(net)
            if net in conflicts:
                chain.error = f"net {display(net)} has several drivers"
                break
            source = drivers.get(net)
            if source is None:
                what = "a constant" if net.startswith("1'b") else "no driver"
                chain.error = f"net {display(net)} has {what}"
                break
            if source[0] == "port":
                chain.source = source[1]
                break
            if source[0] == "assign":
                net = source[1]
                continue
            if source[0] == "module":
                _, instance, port_bit = source
                inner = self.trace(self.modules[instance.cell], port_bit)
                if inner.error:
                    chain.error = f"{instance.name}: {inner.error}"
                    break
                chain.flops.extend(f"{instance.name}/{flop}" for flop in reversed(inner.flops))
                chain.inversion ^= inner.inversion
                net = self.pin_bit(instance, inner.source)
                if net is None:
                    chain.error = f"{instance.name}: port {inner.source} unconnected"
                    break
                continue
            _, instance, pin = source
            cell = self.cells[instance.cell]
            if cell.is_scan_flop() and pin in (cell.scan_out, cell.scan_out_inverted):
                chain.flops.append(instance.name)
                chain.inversion ^= int(pin == cell.scan_out_inverted)
                net = (instance.pins.get(cell.scan_in) or [None])[0]
                if net is None:
                    chain.error = f"{instance.name} has its scan input unconnected"
                    break
                continue
            inversion = cell.inversion()
            if inversion is not None:
                chain.inversion ^= inversion
                net = (instance.pins.get(cell.inputs[0]) or [None])[0]
                if net is None:
                    chain.error = f"{instance.name} has its input unconnected"
                    break
                continue
            chain.error = f"net {display(net)} is driven by {instance.name} ({instance.cell} pin {pin})"
            break
        chain.flops.reverse()
        self.summaries[key] = chain
        return chain

    # Back through buffers and inverters to a port, a constant or the first
    # other cell: (kind, name, inversion)
    def buffered_source(self, module, net):
        drivers, _ = self.driver_map(module)
        inversion = 0
        for _ in range(256):
            if net is None:
                return ("open", "", inversion)
            if net in ("1'b0", "1'b1"):
                return ("constant", net[-1], inversion)
            source = drivers.get(net)
            if source is None:
                return ("open", net, inversion)
            if source[0] == "port":
                return ("port", source[1], inversion)
            if source[0] == "assign":
                net = source[1]
                continue
            if source[0] == "module":
                return ("module", source[1].name, inversion)
            _, instance, pin = source
            cell = self.cells[instance.cell]
            if cell.outputs.get(pin) in ("0", "1"):
                return ("constant", cell.outputs[pin], inversion)
            if cell.inversion() is None:
                return ("cell", instance.name, inversion)
            inversion ^= cell.inversion()
            net = (instance.pins.get(cell.inputs[0]) or [None])[0]
        return ("loop", net, inversion)

    # Input ports in the fan-in of a net, up to flops and submodules
    def fanin_ports(self, module, net, limit=64):
        drivers, _ = self.driver_map(module)
        ports = set()
        pending = [net]
        seen = set()
        while pending and len(seen) < limit:
            net = pending.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            source = drivers.get(net)
            if source is None or source[0] == "module":
                continue
            if source[0] == "port":
                ports.add(source[1])
            elif source[0] == "assign":
                pending.append(source[1])
            else:
                instance = source[1]
                cell = self.cells[instance.cell]
                if not cell.flop:
                    pending.extend(bit for pin in cell.inputs for bit in instance.pins.get(pin, []))
        return ports

    # Clock gates whose test pin does not come from test_mode or scan_en, so
    # that shift depends on their functional enable
    def closed_gates(self, module, prefix=""):
        closed = []
        for instance in module.instances:
            cell = self.cells.get(instance.cell)
            if cell is not None and cell.gate_test:
                net = (instance.pins.get(cell.gate_test) or [None])[0]
                if not self.fanin_ports(module, net) & {SCAN_ENABLE, TEST_MODE}:
                    closed.append(f"{prefix}{instance.name}")
            elif instance.cell in self.modules:
                child = self.modules[instance.cell]
                if child.name not in self.gate_cache:
                    self.gate_cache[child.name] = self.closed_gates(child)
                closed.extend(f"{prefix}{instance.name}/{name}" for name in self.gate_cache[child.name])
        return closed

    def enable_from_port(self, module, net):
        return self.buffered_source(module, net) == ("port", SCAN_ENABLE, 0)

    # The layout flow keeps a flop out of the chains by this rule: its data is
    # a constant one and its clear comes straight from a reset pin.
    def reset_first_stage(self, module, instance):
        data = (instance.pins.get("D") or [None])[0]
        clear = (instance.pins.get("RESET_B") or [None])[0]
        kind, value, inversion = self.buffered_source(module, data)
        if kind != "constant" or int(value) ^ inversion != 1:
            return False
        return self.buffered_source(module, clear)[0] == "port"

    # A spare flop of the layout stands outside the chains only while its
    # clock is tied off, so that it never holds state the chains would miss.
    def spare_flop(self, module, instance):
        if not re.fullmatch(r"\\?spare_\d+_flop\d+", instance.name):
            return False
        clock = (instance.pins.get("CLK") or [None])[0]
        return self.buffered_source(module, clock)[0] == "constant"

    def flops(self, module, prefix=""):
        scan, other = [], []
        for instance in module.instances:
            cell = self.cells.get(instance.cell)
            if cell is not None and cell.is_scan_flop():
                scan.append((prefix + instance.name, module, instance))
            elif cell is not None and cell.flop:
                other.append((prefix + instance.name, module, instance))
            elif instance.cell in self.modules:
                inner_scan, inner_other = self.flops(self.modules[instance.cell], f"{prefix}{instance.name}/")
                scan.extend(inner_scan)
                other.extend(inner_other)
        return scan, other

    def enable_failures(self, module, prefix=""):
        failures = []
        for instance in module.instances:
            cell = self.cells.get(instance.cell)
            if cell is not None and cell.is_scan_flop():
                net = (instance.pins.get(cell.scan_enable) or [None])[0]
                if net is None or not self.enable_from_port(module, net):
                    failures.append(f"{prefix}{instance.name}")
            elif instance.cell in self.modules:
                child = self.modules[instance.cell]
                if SCAN_ENABLE in child.directions:
                    net = (instance.pins.get(SCAN_ENABLE) or [None])[0]
                    if net is None or not self.enable_from_port(module, net):
                        failures.append(f"{prefix}{instance.name} (port {SCAN_ENABLE})")
                if child.name not in self.enable_cache:
                    self.enable_cache[child.name] = self.enable_failures(child)
                failures.extend(f"{prefix}{instance.name}/{name}" for name in self.enable_cache[child.name])
        return failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def bench_include(path, top, chains):
    lengths = ", ".join(str(len(chain.flops)) for chain in chains)
    inversions = ", ".join(str(chain.inversion) for chain in chains)
    with open(path, "w") as handle:
        handle.write(f"// Scan chains of {top}, traced from the netlist\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LONGEST = {max(len(chain.flops) for chain in chains)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inversions}}};\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="module to trace (default: the last module of NETLIST)")
    parser.add_argument("--engine-netlist", action="append", default=[],
                        help="netlist of a module that the top instantiates")
    parser.add_argument("--liberty", action="append", help="cell library (default: the kit's standard cells)")
    parser.add_argument("--rtl", default="rtl", help="RTL folder for synchronizer and TAP instance names")
    parser.add_argument("--chains", type=int, help="expected number of chains")
    parser.add_argument("--bench-include", help="write the chain lengths for the shift bench here")
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.liberty or [DEFAULT_LIBERTY]:
            read_liberty(path, cells)
        if not any(cell.is_scan_flop() for cell in cells.values()):
            raise NetlistError("no scan flop in the cell library")
        names = rtl_instance_names(arguments.rtl)

        top_modules = Parser(arguments.netlist).modules()
        top = arguments.top or list(top_modules)[-1]
        modules = dict(top_modules)
        for path in arguments.engine_netlist:
            modules.update(Parser(path).modules())
        if top not in modules:
            raise NetlistError(f"no module {top} in {arguments.netlist}")
        module = modules[top]
        unknown = sorted({i.cell for m in modules.values() for i in m.instances
                          if i.cell not in cells and i.cell not in modules and i.cell.startswith("tf_")})
        if unknown:
            raise NetlistError(f"no netlist for {', '.join(unknown)}: give it with --engine-netlist")

        design = Design(modules, cells)
        outputs = module.port_bits("output")
        scan_outputs = [bit for bit in outputs if bit.split("[")[0] == SCAN_OUT]
        if not scan_outputs:
            raise NetlistError(f"{top} has no port {SCAN_OUT}")
        scan_outputs.sort(key=lambda bit: int(bit.split("[")[1].rstrip("]")) if "[" in bit else 0)
    except (NetlistError, OSError) as error:
        print(f"ERROR {error}")
        return 2

    failures = []
    chains = []
    complete = True
    for index, out_bit in enumerate(scan_outputs):
        traced = design.trace(module, out_bit)
        chain = Chain(index, traced.source, traced.flops, traced.inversion, traced.error)
        chains.append(chain)
        expected = out_bit.replace(SCAN_OUT, SCAN_IN)
        if chain.error:
            failures.append(f"broken chain {index} ({out_bit}): {chain.error}")
        elif chain.source != expected:
            failures.append(f"broken chain {index} ({out_bit}): starts at {chain.source}, not {expected}")
        elif not chain.flops:
            failures.append(f"broken chain {index} ({out_bit}): no scan flop")
        complete = complete and not failures

    if arguments.chains is not None and len(chains) != arguments.chains:
        failures.append(f"{len(chains)} chains, {arguments.chains} expected")

    # membership
    scan_flops, other_flops = design.flops(module)
    chained = {}
    for chain in chains:
        for flop in chain.flops:
            if flop in chained:
                failures.append(f"{flop} in chains {chained[flop]} and {chain.index}")
            chained[flop] = chain.index
    unchained = [name for name, _, _ in scan_flops if name not in chained]
    for name in unchained[:20]:
        failures.append(f"scan flop {name} in no chain")
    if len(unchained) > 20:
        failures.append(f"{len(unchained) - 20} more scan flops in no chain")

    # flops kept out of the chains must be TAP flops or reset synchronizer
    # first stages, found by RTL instance name or by the layout flow's rule
    places = {name: (owner, instance) for name, owner, instance in scan_flops + other_flops}

    def reset_first_stage(name):
        owner, instance = places[name]
        return first_stage_of(name, names["tf_reset_sync"]) or design.reset_first_stage(owner, instance)

    spares = 0
    for name, owner, instance in other_flops:
        if design.spare_flop(owner, instance):
            spares += 1
        elif not (under_instance(name, names["tf_tap"]) or reset_first_stage(name)):
            failures.append(f"flop {name} ({instance.cell}) is not a scan flop")

    for chain in chains:
        for flop in chain.flops:
            if under_instance(flop, names["tf_tap"]):
                failures.append(f"TAP flop {flop} in chain {chain.index}")
            elif reset_first_stage(flop):
                failures.append(f"reset synchronizer first stage {flop} in chain {chain.index}")
        if chain.flops:
            last = chain.flops[-1]
            if reset_first_stage(last) or first_stage_of(last, names["tf_sync"]):
                failures.append(f"chain {chain.index} ends on synchronizer first stage {last}")

    for name in design.enable_failures(module)[:20]:
        failures.append(f"scan enable of {name} does not come from {SCAN_ENABLE}")

    closed = design.closed_gates(module)
    for name in closed[:5]:
        failures.append(f"clock gate {name} is not opened by {TEST_MODE} or {SCAN_ENABLE}")
    if len(closed) > 5:
        failures.append(f"{len(closed) - 5} more clock gates not opened by {TEST_MODE} or {SCAN_ENABLE}")

    for chain in chains:
        ends = display(chain.flops[-1]) if chain.flops else "-"
        parity = "odd" if chain.inversion else "even"
        status = "broken" if chain.error else f"{len(chain.flops)} flops, inversion {parity}, ends on {ends}"
        print(f"chain {chain.index} {chain.source or '?'} -> {scan_outputs[chain.index]}: {status}")
    print(f"{top}: {len(chains)} chains, {len(chained)} of {len(scan_flops)} scan flops chained, "
          f"{len(other_flops)} flops kept out, {spares} of them spare flops with their clocks tied off")

    # The bench needs only complete chains, so that a shift can still show
    # what another fault does.
    if arguments.bench_include and complete:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.bench_include)), exist_ok=True)
        bench_include(arguments.bench_include, top, chains)
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print(f"PASS {top} scan chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
