#!/usr/bin/env python3
# ============================================================================
# check_tm2_spacing.py
# Spacing of wide TopMetal2 lines over long runs
# ============================================================================

import argparse
import re
import sys

try:
    import klayout.db as db
except ImportError:
    db = None

# ----------------------------------------------------------------------------
# Rule
# ----------------------------------------------------------------------------

LAYER          = "TopMetal2"
WIDE_UM        = 5.0
RUN_UM         = 50.0
SPACE_UM       = 5.0
REGULAR_WIDTH  = 2.0
GDS_LAYERS     = ((134, 0), (134, 2), (134, 22))
REPORT_LIMIT   = 20

ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True),
}
WIRE_KEYWORDS  = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}


class LayoutError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF statements
# ----------------------------------------------------------------------------

def section_statements(text, path, section):
    """Yield (line, words) for every statement of one DEF section."""
    match = re.search(rf"^{section} (\d+) ;(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        return []
    first_line = text.count("\n", 0, match.start(2)) + 1
    body = match.group(2)
    statements = []
    line = first_line
    for part in body.split(";"):
        words = part.split()
        if words:
            start = line + part[:len(part) - len(part.lstrip())].count("\n")
            if words[0] != "-":
                raise LayoutError(f"{path}:{start}: cannot read '{' '.join(words[:8])}'")
            statements.append((start, words))
        line += part.count("\n")
    if len(statements) != int(match.group(1)):
        raise LayoutError(f"{path}: {section} declares {match.group(1)} entries and holds {len(statements)}")
    return statements


class Words:
    def __init__(self, path, line, words):
        self.path = path
        self.line = line
        self.words = words
        self.index = 0

    def fail(self, message):
        raise LayoutError(f"{self.path}:{self.line}: {message} in '{' '.join(self.words[:6])} ...'")

    def more(self):
        return self.index < len(self.words)

    def peek(self, offset=0):
        position = self.index + offset
        return self.words[position] if position < len(self.words) else None

    def take(self, expected=None):
        if not self.more():
            self.fail("statement ends early")
        word = self.words[self.index]
        if expected is not None and word != expected:
            self.fail(f"expected '{expected}', found '{word}'")
        self.index += 1
        return word

    def number(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            self.fail(f"expected a number, found '{word}'")

    def point(self, previous=None):
        self.take("(")
        coordinates = []
        for axis in range(2):
            word = self.take()
            if word == "*":
                if previous is None:
                    self.fail("'*' without a previous point")
                coordinates.append(previous[axis])
            else:
                try:
                    coordinates.append(int(word))
                except ValueError:
                    self.fail(f"expected a coordinate, found '{word}'")
        extension = None
        if self.peek() != ")":
            extension = self.number()
        self.take(")")
        return coordinates[0], coordinates[1], extension

    def skip_option(self):
        while self.more() and self.peek() != "+":
            self.index += 1


# ----------------------------------------------------------------------------
# DEF shapes
# ----------------------------------------------------------------------------

class DefReader:
    def __init__(self, path, regular_width):
        self.path = path
        self.regular_width = regular_width
        self.region = db.Region()
        self.vias = {}
        self.sources = {"special wires": 0, "net wires": 0, "vias": 0, "pins": 0, "fills": 0}

    def add_box(self, source, box):
        if box.width() > 0 and box.height() > 0:
            self.region.insert(box)
            self.sources[source] += 1

    def add_polygon(self, source, points):
        self.region.insert(db.Polygon([db.Point(x, y) for x, y, _ in points]))
        self.sources[source] += 1

    def read(self):
        try:
            with open(self.path) as handle:
                text = handle.read()
        except OSError as error:
            raise LayoutError(f"{self.path}: {error.strerror}")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise LayoutError(f"{self.path}: no UNITS DISTANCE MICRONS")
        self.dbu = 1.0 / int(units.group(1))

        for line, words in section_statements(text, self.path, "VIAS"):
            self.read_via(Words(self.path, line, words))
        for line, words in section_statements(text, self.path, "PINS"):
            self.read_pin(Words(self.path, line, words))
        for line, words in section_statements(text, self.path, "SPECIALNETS"):
            self.read_net(Words(self.path, line, words), special=True)
        for line, words in section_statements(text, self.path, "NETS"):
            self.read_net(Words(self.path, line, words), special=False)
        for line, words in section_statements(text, self.path, "FILLS"):
            self.read_fill(Words(self.path, line, words))
        return self.region

    def microns(self, value):
        return int(round(value / self.dbu))

    # Via definitions keep only their TopMetal2 boxes, centred on the origin.
    def read_via(self, words):
        words.take("-")
        name = words.take()
        boxes = []
        rule = {}
        while words.more():
            words.take("+")
            keyword = words.take()
            if keyword == "RECT":
                layer = words.take()
                if words.peek() == "+" and words.peek(1) == "MASK":
                    words.take()
                    words.take()
                    words.take()
                first = words.point()
                second = words.point()
                if layer == LAYER:
                    boxes.append(db.Box(first[0], first[1], second[0], second[1]))
            elif keyword == "POLYGON":
                layer = words.take()
                points = []
                while words.peek() == "(":
                    points.append(words.point(points[-1] if points else None))
                if layer == LAYER:
                    words.fail("TopMetal2 polygon in a via")
            elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[keyword] = (words.number(), words.number())
            elif keyword in ("ENCLOSURE", "OFFSET"):
                rule[keyword] = tuple(words.number() for _ in range(4))
            elif keyword == "LAYERS":
                rule[keyword] = (words.take(), words.take(), words.take())
            elif keyword in ("VIARULE", "PATTERN"):
                rule[keyword] = words.take()
            else:
                words.fail(f"unknown via keyword '{keyword}'")

        if "VIARULE" in rule:
            bottom, _, top = rule["LAYERS"]
            if LAYER in (bottom, top):
                if "PATTERN" in rule:
                    words.fail("via with a cut pattern")
                cut_x, cut_y = rule["CUTSIZE"]
                space_x, space_y = rule["CUTSPACING"]
                rows, columns = rule.get("ROWCOL", (1, 1))
                enclosure = rule["ENCLOSURE"][2:] if top == LAYER else rule["ENCLOSURE"][:2]
                offset = rule.get("OFFSET", (0, 0, 0, 0))
                offset = offset[2:] if top == LAYER else offset[:2]
                origin = rule.get("ORIGIN", (0, 0))
                half_x = (columns * cut_x + (columns - 1) * space_x) // 2 + enclosure[0]
                half_y = (rows * cut_y + (rows - 1) * space_y) // 2 + enclosure[1]
                centre_x = origin[0] + offset[0]
                centre_y = origin[1] + offset[1]
                boxes.append(db.Box(centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y))
        self.vias[name] = boxes

    def place_via(self, words, name, x, y, orientation="N"):
        if name not in self.vias:
            words.fail(f"via {name} is not defined in the DEF")
        rotation, mirror = ORIENTATIONS[orientation]
        transform = db.Trans(rotation, mirror, x, y)
        for box in self.vias[name]:
            self.add_box("vias", box.transformed(transform))

    def read_pin(self, words):
        words.take("-")
        words.take()
        ports = [[]]
        placement = [None]
        while words.more():
            words.take("+")
            keyword = words.take()
            if keyword == "PORT":
                ports.append([])
                placement.append(None)
            elif keyword == "LAYER":
                layer = words.take()
                while words.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    words.take()
                    words.take()
                first = words.point()
                second = words.point()
                if layer == LAYER:
                    ports[-1].append(db.Box(first[0], first[1], second[0], second[1]))
            elif keyword == "POLYGON":
                if words.take() == LAYER:
                    words.fail("TopMetal2 pin polygon")
                words.skip_option()
            elif keyword == "VIA":
                name = words.take()
                if name not in self.vias:
                    words.fail(f"via {name} is not defined in the DEF")
                if self.vias[name]:
                    words.fail("pin via on TopMetal2")
                words.skip_option()
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y, _ = words.point()
                placement[-1] = (x, y, words.take())
            else:
                words.skip_option()

        for boxes, place in zip(ports, placement):
            if not boxes:
                continue
            if place is None:
                words.fail("TopMetal2 pin shape without a placement")
            x, y, orientation = place
            if orientation not in ORIENTATIONS:
                words.fail(f"unknown orientation '{orientation}'")
            rotation, mirror = ORIENTATIONS[orientation]
            for box in boxes:
                self.add_box("pins", box.transformed(db.Trans(rotation, mirror, x, y)))

    def read_net(self, words, special):
        words.take("-")
        words.take()
        while words.more() and words.peek() != "+":
            words.take()
        nondefault = False
        while words.more():
            words.take("+")
            keyword = words.take()
            if keyword in WIRE_KEYWORDS:
                if keyword == "SHIELD":
                    words.take()
                self.read_wiring(words, special, nondefault)
            elif keyword == "NONDEFAULTRULE":
                words.take()
                nondefault = True
            elif keyword == "RECT":
                layer = words.take()
                first = words.point()
                second = words.point()
                if layer == LAYER:
                    self.add_box("special wires", db.Box(first[0], first[1], second[0], second[1]))
            elif keyword == "POLYGON":
                layer = words.take()
                points = []
                while words.peek() == "(":
                    points.append(words.point(points[-1] if points else None))
                if layer == LAYER:
                    self.add_polygon("special wires", points)
            elif keyword == "VIA":
                name = words.take()
                orientation = "N"
                if words.peek() in ORIENTATIONS:
                    orientation = words.take()
                while words.peek() == "(":
                    x, y, _ = words.point()
                    self.place_via(words, name, x, y, orientation)
            elif keyword == "SUBNET":
                words.fail("subnets")
            else:
                words.skip_option()

    def read_wiring(self, words, special, nondefault):
        layer = None
        width = 0
        previous = None
        source = "special wires" if special else "net wires"

        def start_segment():
            nonlocal layer, width, previous
            layer = words.take()
            width = words.number() if special else self.microns(self.regular_width)
            if layer == LAYER and nondefault and not special:
                words.fail("TopMetal2 wire under a non-default rule")
            previous = None

        start_segment()
        while words.more():
            word = words.peek()
            if word == "+":
                option = words.peek(1)
                if option in ("SHAPE", "STYLE", "MASK"):
                    if option == "STYLE" and layer == LAYER:
                        words.fail("TopMetal2 wire with a style")
                    words.take()
                    words.take()
                    words.take()
                    continue
                return
            if word == "NEW":
                words.take()
                start_segment()
            elif word == "(":
                x, y, extension = words.point(previous)
                if previous is not None and layer == LAYER:
                    self.add_segment(words, source, previous, (x, y, extension), width, special)
                previous = (x, y, extension)
            elif word in ("TAPER",):
                words.take()
            elif word in ("TAPERRULE", "MASK"):
                words.take()
                words.take()
            elif word == "VIRTUAL":
                words.take()
                previous = words.point(previous)
            elif word == "RECT":
                words.take()
                words.take("(")
                deltas = [words.number() for _ in range(4)]
                words.take(")")
                if previous is None:
                    words.fail("RECT without a previous point")
                if layer == LAYER:
                    self.add_box(source, db.Box(previous[0] + deltas[0], previous[1] + deltas[1],
                                                previous[0] + deltas[2], previous[1] + deltas[3]))
            else:
                name = words.take()
                if previous is None:
                    words.fail(f"via {name} without a point")
                orientation = "N"
                if words.peek() in ORIENTATIONS:
                    orientation = words.take()
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if words.peek() == "DO":
                    words.take()
                    columns = words.number()
                    words.take("BY")
                    rows = words.number()
                    words.take("STEP")
                    step_x = words.number()
                    step_y = words.number()
                for column in range(columns):
                    for row in range(rows):
                        self.place_via(words, name, previous[0] + column * step_x,
                                       previous[1] + row * step_y, orientation)

    # Special wires end flush with their points, regular wires half a width
    # beyond them unless the point gives its own extension.
    def add_segment(self, words, source, start, end, width, special):
        if start[0] != end[0] and start[1] != end[1]:
            words.fail("diagonal TopMetal2 wire")
        half = width // 2
        start_extension = 0 if special else (half if start[2] is None else start[2])
        end_extension = 0 if special else (half if end[2] is None else end[2])
        low, high = sorted((start, end))
        low_extension, high_extension = (start_extension, end_extension) if low == start else (end_extension, start_extension)
        if start[1] == end[1]:
            box = db.Box(low[0] - low_extension, low[1] - half, high[0] + high_extension, low[1] + half)
        else:
            box = db.Box(low[0] - half, low[1] - low_extension, low[0] + half, high[1] + high_extension)
        self.add_box(source, box)

    def read_fill(self, words):
        words.take("-")
        keyword = words.take()
        if keyword == "VIA":
            name = words.take()
            words.skip_option()
            while words.more():
                words.take("+")
                words.take()
                words.skip_option()
            if self.vias.get(name):
                words.fail("TopMetal2 fill via")
            return
        if keyword != "LAYER":
            words.fail(f"unknown fill '{keyword}'")
        layer = words.take()
        while words.more():
            word = words.take()
            if word == "RECT":
                first = words.point()
                second = words.point()
                if layer == LAYER:
                    self.add_box("fills", db.Box(first[0], first[1], second[0], second[1]))
            elif word == "POLYGON":
                points = []
                while words.peek() == "(":
                    points.append(words.point(points[-1] if points else None))
                if layer == LAYER:
                    self.add_polygon("fills", points)
            elif word == "+":
                words.take()
                if words.peek() not in ("RECT", "POLYGON", "+", None):
                    words.take()
            else:
                words.fail(f"unexpected '{word}' in a fill")


# ----------------------------------------------------------------------------
# GDS shapes
# ----------------------------------------------------------------------------

def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise LayoutError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise LayoutError(f"{path}: {len(tops)} top cells")
    region = db.Region()
    for layer, datatype in GDS_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(tops[0].begin_shapes_rec(index))
    return region, layout.dbu


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the spacing of wide TopMetal2 lines.")
    parser.add_argument("layout", help="DEF or GDS of a level")
    parser.add_argument("--regular-width", type=float, default=REGULAR_WIDTH,
                        help="width in um of TopMetal2 wires of regular nets")
    args = parser.parse_args()

    if db is None:
        print("FAIL TopMetal2 spacing: the klayout Python module is missing")
        sys.exit(1)

    try:
        if re.search(r"\.(gds|gds2|oas)(\.gz)?$", args.layout):
            metal, dbu = read_gds(args.layout)
            layers = ", ".join(f"{layer}/{datatype}" for layer, datatype in GDS_LAYERS)
            sources = f"{metal.count()} shapes on layers {layers}"
        else:
            reader = DefReader(args.layout, args.regular_width)
            metal = reader.read()
            dbu = reader.dbu
            sources = ", ".join(f"{count} {name}" for name, count in reader.sources.items())
    except LayoutError as error:
        print(f"FAIL TopMetal2 spacing: {error}")
        sys.exit(1)

    def units(microns):
        return int(round(microns / dbu))

    metal.merge()
    half_wide = units(WIDE_UM) // 2
    wide = metal.sized(-half_wide).sized(half_wide) & metal
    narrow = metal - wide
    projection = db.Region.Projection
    least_run = units(RUN_UM) + 1

    errors = list(wide.space_check(units(SPACE_UM), False, projection, None, least_run, None).each())
    errors += list(wide.separation_check(narrow, units(SPACE_UM), False, projection, None, least_run, None).each())

    print(f"{args.layout}: {sources}")
    print(f"TopMetal2: {metal.count()} merged shapes, {wide.count()} with parts wider than {WIDE_UM:g} um")
    if not metal.count() or not wide.count():
        print(f"FAIL TopMetal2 spacing: no TopMetal2 line wider than {WIDE_UM:g} um to check")
        sys.exit(1)

    for pair in errors[:REPORT_LIMIT]:
        first, second = pair.first, pair.second
        box = pair.bbox()
        run = max(first.length(), second.length()) * dbu
        print(f"  space {pair.distance() * dbu:.3f} um over {run:.1f} um near "
              f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if len(errors) > REPORT_LIMIT:
        print(f"  ... {len(errors) - REPORT_LIMIT} more")

    if errors:
        print(f"FAIL TopMetal2 spacing: {len(errors)} places closer than {SPACE_UM:g} um "
              f"over more than {RUN_UM:g} um")
        sys.exit(1)
    print(f"pass TopMetal2 spacing: lines wider than {WIDE_UM:g} um keep {SPACE_UM:g} um "
          f"wherever they run side by side over {RUN_UM:g} um")


if __name__ == "__main__":
    main()
