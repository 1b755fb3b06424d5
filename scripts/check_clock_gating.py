#!/usr/bin/env python3
# ============================================================================
# check_clock_gating.py
# Share of flops behind local clock gates
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------------

FLOP_CELLS = {
    "sg13g2_dfrbp_1", "sg13g2_dfrbp_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2",
    "sg13g2_sdfbbp_1", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1",
    "sg13g2_sdfrbpq_2",
}
GATE_CELLS   = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
PASS_CELLS   = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$")
PASS_OUTPUTS = ("X", "Y")
FLOP_LIKE    = re.compile(r"^sg13g2_s?df")
MACRO_PREFIX = "RM_IHPSG13_"

# Gates of tf_clk_rst at each engine's clock entry, the first gating level
BRANCH_GATE  = r"(^|\.)u_clk_rst\.g_engine_gate\[\d+\]\."
CLOCK_UNIT   = r"(^|\.)u_clk_rst\."


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>[ \t\r]+)
  | (?P<newline>\n)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)


def tokenize(path, text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind in ("name", "escaped", "constant", "symbol"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = set()
        self.ranges = {}
        self.instances = []
        self.assignments = []
        self.aliases = {}


class Parser:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.index = 0

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def modules(self):
        modules = []
        while self.index < len(self.tokens):
            if self.peek() != "module":
                self.fail(f"expected 'module', found '{self.peek()}'")
            modules.append(self.module())
        return modules

    def module(self):
        self.take("module")
        module = Module(self.take(), self.path)
        if self.peek() == "#":
            self.fail("parameterized module header")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.fail("ANSI port declarations")
                self.take()
            self.take(")")
        self.take(";")

        while True:
            word = self.peek()
            if word is None:
                self.fail(f"module {module.name} has no endmodule")
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.assignment(module)
            elif self.tokens[self.index][0] in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail(f"unexpected '{word}'")

    def declaration(self, module):
        kind = self.take()
        if self.peek() == "wire":
            self.take()
        if self.peek() == "signed":
            self.take()
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = self.integer()
            self.take(":")
            low = self.integer()
            self.take("]")
            bits = (high, low)
        while True:
            name = self.net_name()
            if bits:
                module.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                module.ports.add(name)
            if self.peek() == "=":
                self.fail("declaration with a value")
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                self.fail(f"unexpected '{separator}' in a declaration")

    def integer(self):
        value = self.take()
        if not value.isdigit():
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def net_name(self):
        kind, value, _ = self.tokens[self.index]
        if kind == "escaped":
            self.index += 1
            return value
        if kind == "name":
            self.index += 1
            return value
        self.fail(f"expected a net name, found '{value}'")

    def expression(self):
        """Return the bits of one connection, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    self.fail(f"unexpected '{separator}' in a concatenation")
        kind, value, _ = self.tokens[self.index]
        if kind == "constant":
            self.index += 1
            return [("constant", value)]
        name = self.net_name()
        if self.peek() == "[":
            self.take("[")
            high = self.integer()
            if self.peek() == ":":
                self.take(":")
                low = self.integer()
                self.take("]")
                step = 1 if low >= high else -1
                return [("net", f"{name}[{bit}]") for bit in range(high, low + step, step)]
            self.take("]")
            return [("net", f"{name}[{high}]")]
        return [("name", name)]

    def assignment(self, module):
        self.take("assign")
        while True:
            target = self.expression()
            self.take("=")
            source = self.expression()
            module.assignments.append((target, source, self.tokens[self.index - 1][2]))
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                self.fail(f"unexpected '{separator}' in an assignment")

    def instance(self, module):
        master = self.net_name()
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.net_name()
        line = self.tokens[self.index - 1][2]
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"instance {name}: connection by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins, line))


def expand(module, bits):
    """Resolve whole-vector names to their declared bits."""
    result = []
    for kind, value in bits:
        if kind == "name" and value in module.ranges:
            high, low = module.ranges[value]
            step = 1 if low >= high else -1
            result.extend(("net", f"{value}[{bit}]") for bit in range(high, low + step, step))
        elif kind == "name":
            result.append(("net", value))
        else:
            result.append((kind, value))
    return result


def resolve_aliases(module):
    for target, source, line in module.assignments:
        target = expand(module, target)
        source = expand(module, source)
        if len(target) != len(source):
            raise NetlistError(f"{module.path}:{line}: assignment of {len(source)} bits to {len(target)}")
        for (target_kind, target_net), (source_kind, source_net) in zip(target, source):
            if target_kind != "net":
                raise NetlistError(f"{module.path}:{line}: assignment to a constant")
            if source_kind == "net":
                module.aliases[target_net] = source_net


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    modules = Parser(path, tokenize(path, text)).modules()
    if not modules:
        raise NetlistError(f"{path}: no module")
    for module in modules:
        resolve_aliases(module)
    return modules


# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------

def single_net(module, master, name, pins, pin, line):
    bits = expand(module, pins.get(pin, []))
    if len(bits) != 1:
        raise NetlistError(f"{module.path}:{line}: {master} {name} pin {pin} has {len(bits)} bits")
    return bits[0][1] if bits[0][0] == "net" else None


def count_module(module, known_modules, branch_gate):
    """Count a module's own flops and the instances of other modules in it."""
    drivers = {}
    flop_clocks = []
    figures = {"flops": 0, "gated": 0, "branch": 0, "local_gates": 0,
               "branch_gates": 0, "blocks": {}, "macros": 0}

    for master, name, pins, line in module.instances:
        if master in FLOP_CELLS:
            flop_clocks.append((name, single_net(module, master, name, pins, "CLK", line)))
        elif master in GATE_CELLS:
            output = single_net(module, master, name, pins, "GCLK", line)
            if re.search(branch_gate, name.lstrip("\\")):
                drivers[output] = ("branch", None)
                figures["branch_gates"] += 1
            else:
                drivers[output] = ("gate", None)
                figures["local_gates"] += 1
        elif PASS_CELLS.match(master):
            outputs = [pin for pin in PASS_OUTPUTS if pin in pins]
            if len(outputs) != 1 or "A" not in pins:
                raise NetlistError(f"{module.path}:{line}: {master} {name} without pins A and X or Y")
            output = single_net(module, master, name, pins, outputs[0], line)
            drivers[output] = ("pass", single_net(module, master, name, pins, "A", line))
        elif master in known_modules:
            figures["blocks"][master] = figures["blocks"].get(master, 0) + 1
        elif master.startswith(MACRO_PREFIX):
            figures["macros"] += 1
        elif FLOP_LIKE.match(master):
            raise NetlistError(f"{module.path}:{line}: flop cell {master} is not in the kit's list")
        elif not master.startswith("sg13g2_"):
            raise NetlistError(f"{module.path}:{line}: {name} is a {master}, which no netlist given defines")

    # Fail where the top's branch gates are not found, because a renamed one
    # would count as a local gate.
    has_clock_unit = any(re.search(CLOCK_UNIT, name.lstrip("\\")) for _, name, _, _ in module.instances)
    if has_clock_unit and not figures["branch_gates"]:
        raise NetlistError(f"{module.path}: {module.name} holds u_clk_rst but no gate matches '{branch_gate}'")

    for target, source in module.aliases.items():
        drivers.setdefault(target, ("pass", source))

    for name, clock in flop_clocks:
        figures["flops"] += 1
        net = clock
        seen = set()
        while net is not None and net in drivers and net not in seen:
            seen.add(net)
            kind, source = drivers[net]
            if kind == "gate":
                figures["gated"] += 1
                break
            if kind == "branch":
                figures["branch"] += 1
                break
            net = source
    return figures


def share(gated, flops):
    return gated / flops if flops else 0.0


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Count the flops behind local clock gates.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--min", type=float, required=True, help="least gated share of the total")
    parser.add_argument("--branch-gate", default=BRANCH_GATE,
                        help="regular expression of the branch gates' instance names")
    args = parser.parse_args()

    modules = {}
    try:
        for path in args.netlists:
            for module in read_netlist(path):
                if module.name in modules:
                    raise NetlistError(f"{path}: module {module.name} is also in {modules[module.name].path}")
                modules[module.name] = module
        figures = {name: count_module(module, modules, args.branch_gate) for name, module in modules.items()}
    except NetlistError as error:
        print(f"FAIL clock gating: {error}")
        sys.exit(1)

    failures = 0
    print(f"{'module':<16} {'flops':>9} {'gated':>9} {'share':>7} {'gates':>7} "
          f"{'branch':>7} {'behind branch':>14}  blocks")
    for name, own in figures.items():
        blocks = ", ".join(f"{count} x {block}" for block, count in sorted(own["blocks"].items())) or "-"
        print(f"{name:<16} {own['flops']:>9} {own['gated']:>9} {share(own['gated'], own['flops']):>7.1%} "
              f"{own['local_gates']:>7} {own['branch_gates']:>7} {own['branch']:>14}  {blocks}")
        if own["flops"] == 0 and not own["blocks"]:
            print(f"FAIL {name}: no flops found")
            failures += 1

    def totals(name, path=()):
        if name in path:
            raise NetlistError(f"module {name} contains itself")
        own = figures[name]
        flops, gated = own["flops"], own["gated"]
        for block, count in own["blocks"].items():
            block_flops, block_gated = totals(block, path + (name,))
            flops += count * block_flops
            gated += count * block_gated
        return flops, gated

    instantiated = {block for own in figures.values() for block in own["blocks"]}
    roots = [name for name in figures if name not in instantiated]
    if not roots:
        print("FAIL clock gating: every module is instantiated by another")
        sys.exit(1)

    for root in roots:
        try:
            flops, gated = totals(root)
        except NetlistError as error:
            print(f"FAIL clock gating: {error}")
            sys.exit(1)
        verdict = "pass" if flops and share(gated, flops) >= args.min else "FAIL"
        print(f"{verdict} {root} total: {gated} of {flops} flops behind local gates, "
              f"{share(gated, flops):.1%} against at least {args.min:.1%}")
        if verdict == "FAIL":
            failures += 1

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
