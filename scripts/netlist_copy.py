#!/usr/bin/env python3
# ============================================================================
# netlist_copy.py
# Netlist copy without fill, scan outputs or one gate
# ============================================================================

import argparse
import collections
import fnmatch
import re
import sys

# An escaped name runs to the next white space and may hold a semicolon.
STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^)]*?)\s*\)")
CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
PIN = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)")

# Cone search from a flop's data pin, in cells
CONE_DEPTH = 12


# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------

class Library:
    def __init__(self, paths):
        self.bodies = {}
        for path in paths:
            with open(path) as liberty:
                text = liberty.read()
            for match in CELL.finditer(text):
                depth = 0
                for end in range(match.end() - 1, len(text)):
                    if text[end] == "{":
                        depth += 1
                    elif text[end] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                self.bodies.setdefault(match.group(1), text[match.end():end])
        self.cache = {}

    def pins(self, cell):
        if cell not in self.cache:
            body = self.bodies.get(cell)
            if body is None:
                raise SystemExit(f"netlist copy: cell {cell} is in no library given")
            pins = {}
            for pin in PIN.finditer(body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "unknown"
            self.cache[cell] = pins
        return self.cache[cell]

    def known(self, cell):
        return cell in self.bodies

    def is_flop(self, cell):
        return cell in self.bodies and re.search(r"\bff\s*\(", self.bodies[cell]) is not None

    def is_buffer(self, cell):
        return cell in self.bodies and re.search(r"function\s*:\s*\"\(?A\)?\"", self.bodies[cell]) is not None


# ----------------------------------------------------------------------------
# Statements
# ----------------------------------------------------------------------------

def words_of(statement):
    return COMMENT.sub(" ", statement).rstrip(";").split()


def connections(statement):
    return {pin: net.strip() for pin, net in CONNECTION.findall(statement)}


def drop_port(header, port):
    return re.sub(r"(\(|,)\s*" + re.escape(port) + r"\s*(?=,|\))",
                  lambda match: match.group(1) if match.group(1) == "(" else "",
                  header).replace("(,", "(")


# ----------------------------------------------------------------------------
# Gate to change
# ----------------------------------------------------------------------------

# The gate of a wanted cell nearest to a flop that drives an output through
# buffers alone, searched back through logic and the data pins of flops. A
# fault there shows at the port within a few cycles of the right inputs, so
# the check can find it quickly.
def pick_gate(instances, library, sources, outputs):
    driver = {}
    for index, (cell, name, pins) in instances.items():
        if not library.known(cell):
            continue
        for pin, net in pins.items():
            if library.pins(cell).get(pin) == "output":
                driver[net] = index

    def port_flop(net):
        for _ in range(CONE_DEPTH):
            index = driver.get(net)
            if index is None:
                return None
            cell, name, pins = instances[index]
            if library.is_flop(cell):
                return index
            if not library.is_buffer(cell):
                return None
            net = pins.get("A")
        return None

    for net in outputs:
        flop = port_flop(net)
        if flop is None:
            continue
        queue = collections.deque([(instances[flop][2].get("D"), 0)])
        seen = set()
        while queue:
            net, depth = queue.popleft()
            if net is None or net in seen or depth > CONE_DEPTH:
                continue
            seen.add(net)
            index = driver.get(net)
            if index is None:
                continue
            cell, name, pins = instances[index]
            if cell in sources:
                return index, net
            if library.is_flop(cell):
                queue.append((pins.get("D"), depth + 1))
                continue
            for pin in sorted(pins):
                if library.pins(cell).get(pin) == "input":
                    queue.append((pins[pin], depth + 1))
    return None


# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write a copy of a flat netlist with cells, "
                                     "outputs or one gate changed.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--liberty", action="append", default=[], required=True)
    parser.add_argument("--drop-cells", nargs="*", default=[], metavar="PATTERN",
                        help="cells without outputs to leave out, such as fill")
    parser.add_argument("--drop-outputs", nargs="*", default=[], metavar="PORT",
                        help="outputs that become plain wires")
    parser.add_argument("--swap", nargs="*", default=[], metavar="FROM=TO",
                        help="change one FROM in the data cone of an output flop into TO")
    parser.add_argument("--swap-near", default="", metavar="PORT",
                        help="output whose flops are searched, all outputs by default")
    args = parser.parse_args()

    library = Library(args.liberty)
    with open(args.netlist) as netlist:
        text = netlist.read()

    pieces = []
    position = 0
    statements = []
    for match in STATEMENT.finditer(text):
        pieces.append(text[position:match.start()])
        statements.append(len(pieces))
        pieces.append(match.group(0))
        position = match.end()
    pieces.append(text[position:])

    # cells left out
    dropped = collections.Counter()
    for index in statements:
        words = words_of(pieces[index])
        cell = words[0] if words else ""
        if not any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.drop_cells):
            continue
        outputs = [pin for pin, direction in library.pins(cell).items() if direction != "input"]
        if outputs:
            raise SystemExit(f"netlist copy: {cell} has outputs ({', '.join(outputs)}) and is kept")
        dropped[cell] += 1
        pieces[index] = ""

    # outputs turned into wires
    for port in args.drop_outputs:
        declared = [index for index in statements
                    if words_of(pieces[index])[:1] in (["output"], ["wire"])
                    and words_of(pieces[index])[-1] == port]
        kinds = [words_of(pieces[index])[0] for index in declared]
        if "output" not in kinds:
            raise SystemExit(f"netlist copy: no output {port}")
        for index in statements:
            if words_of(pieces[index])[:1] == ["module"]:
                pieces[index] = drop_port(pieces[index], port)
        for index, kind in zip(declared, kinds):
            if kind == "output" and "wire" in kinds:
                pieces[index] = ""
            elif kind == "output":
                pieces[index] = re.sub(r"\boutput\b", "wire", pieces[index], count=1)

    # one gate changed
    swapped = None
    if args.swap:
        pairs = dict(pair.split("=") for pair in args.swap)
        for source, target in pairs.items():
            if library.pins(source) != library.pins(target):
                raise SystemExit(f"netlist copy: {source} and {target} differ in their pins")
        instances = {}
        outputs = []
        for index in statements:
            words = words_of(pieces[index])
            if len(words) > 2 and words[0] not in ("module", "input", "output", "wire", "assign"):
                instances[index] = (words[0], words[1], connections(pieces[index]))
            elif words[:1] == ["output"] and args.swap_near in ("", words[-1]):
                width = re.match(r"\[(\d+):(\d+)\]", words[1]) if len(words) > 2 else None
                if width:
                    low, high = sorted(int(bound) for bound in width.groups())
                    outputs += [f"{words[-1]}[{bit}]" for bit in range(low, high + 1)]
                else:
                    outputs.append(words[-1])
        picked = pick_gate(instances, library, pairs, sorted(outputs))
        if picked is None:
            raise SystemExit(f"netlist copy: no {', '.join(pairs)} in the data cone of an output flop")
        index, net = picked
        source = instances[index][0]
        pieces[index] = pieces[index].replace(source, pairs[source], 1)
        swapped = (instances[index][1], net, source, pairs[source])

    with open(args.copy, "w") as copy:
        copy.write("".join(pieces))

    # summary
    for cell in sorted(dropped):
        print(f"netlist copy: {dropped[cell]} {cell} left out")
    print(f"netlist copy: {sum(dropped.values())} cells left out in all")
    for port in args.drop_outputs:
        print(f"netlist copy: output {port} made a wire")
    if swapped:
        print(f"netlist copy: {swapped[0]} ({swapped[1]}) changed from {swapped[2]} to {swapped[3]}")


if __name__ == "__main__":
    sys.exit(main())
