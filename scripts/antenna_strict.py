#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py
# Strict antenna deck, its report summary and bad layouts
# ============================================================================
"""Derive the strict antenna deck, summarize its reports, draw bad layouts."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# ----------------------------------------------------------------------------
# Deck edits
# ----------------------------------------------------------------------------

# The first three edits make the diode count only at the layer that joins
# it, so a diode reached through a higher metal no longer lifts the limit of
# the wires below that metal. Each must match exactly once.
DIODE_FLAG   = "area(d) > 0.16 ? 1 : 0"
LAYER_HASH   = "{ var =>"
LAYER_AREA   = "area(#{var})"
SCRIPT_DIR   = re.compile(r"^(\s*)script_dir = .*$", re.MULTILINE)

# Ratio property behind each cumulative rule of the deck
METALS       = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS         = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
METAL_KEYS   = ("m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2")
VIA_KEYS     = ("sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2")

RATIO_KEYS = {}
for metal, key in zip(METALS, METAL_KEYS):
    RATIO_KEYS[f"Ant.b_{metal}"] = key
    RATIO_KEYS[f"Ant.e_{metal}"] = key
for via, key in zip(VIAS, VIA_KEYS):
    RATIO_KEYS[f"Ant.d_{via}"] = key
    RATIO_KEYS[f"Ant.f_{via}"] = key

RATED_RULES = ("Ant.a", "Ant.c", *RATIO_KEYS)
RULES       = (*RATED_RULES, "Ant.g", "Ant.h", "Ant.i")

STRICT_DECK_NAME = "antenna_strict.drc"


class AntennaError(Exception):
    pass


def replace_once(text, old, new, label):
    count = text.count(old)
    print(f"antenna: edit {label}: {count} match(es) of {old!r}")
    if count != 1:
        raise AntennaError(f"edit {label} expects one match of {old!r}, found {count}")
    return text.replace(old, new)


def derive(kit_deck, output):
    kit_deck = Path(kit_deck).resolve()
    text = kit_deck.read_text()

    text = replace_once(text, DIODE_FLAG, "0", "a")
    text = replace_once(text, LAYER_HASH, '{ "d" => diode, var =>', "b")
    text = replace_once(text, LAYER_AREA, "area(d) > 0.16 ? 0 : area(#{var})", "c")

    # The deck reads its rule values from files beside itself. The derived
    # copy lies under build/, so the folder is pointed at the kit's.
    text, count = SCRIPT_DIR.subn(lambda match: f"{match.group(1)}script_dir = '{kit_deck.parent}'", text)
    print(f"antenna: edit script_dir: {count} match(es)")
    if count != 1:
        raise AntennaError(f"script_dir edit expects one match, found {count}")

    output = Path(output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    print(f"antenna: strict deck {output}")


# ----------------------------------------------------------------------------
# Report summary
# ----------------------------------------------------------------------------

def unquote(name):
    name = name.strip()
    if len(name) >= 2 and name[0] == name[-1] and name[0] in "'\"":
        return name[1:-1]
    return name


def read_categories(element, prefix=""):
    """Rule name and description of every category, nested ones included."""
    categories = {}
    for category in element.findall("category"):
        name = prefix + unquote(category.findtext("name", ""))
        categories[name] = category.findtext("description", "")
        inner = category.find("categories")
        if inner is not None:
            categories.update(read_categories(inner, name + "."))
    return categories


def rule_limit(description):
    match = re.search(r"(?:=|:)\s*([0-9]+(?:\.[0-9]*)?)\s*\.?\s*$", description)
    return float(match.group(1)) if match else None


# A marker value reads "polygon: (...)" or "[#m2_ratio] float: 372.6".
VALUE = re.compile(r"^(?:\[#?([^\]]+)\]\s*)?([a-z][\w-]*):\s*(.*)$", re.DOTALL)
SHAPES = {"polygon", "box", "edge", "edge-pair", "path", "text"}


def marker_values(item):
    """Named numbers of one marker."""
    values = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        match = VALUE.match(text)
        if not match:
            raise AntennaError(f"unreadable marker value {text!r}")
        tag, kind, body = match.groups()
        if not tag and kind in SHAPES:
            continue
        if not tag or kind not in ("float", "int"):
            raise AntennaError(f"unexpected marker value {text!r}")
        values[tag] = float(body)
    return values


def summarize(report, top):
    path = Path(report)
    if not path.is_file():
        raise AntennaError(f"no report {path}")
    if path.stat().st_size == 0:
        raise AntennaError(f"empty report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise AntennaError(f"unreadable report {path}: {error}")
    if root.tag != "report-database":
        raise AntennaError(f"{path} is no report database (root {root.tag})")

    # The kit deck writes the same rules, so its reports are told apart by
    # the deck named in the generator line.
    generator = root.findtext("generator") or ""
    if STRICT_DECK_NAME not in generator:
        raise AntennaError(f"report is not from {STRICT_DECK_NAME} ({generator.strip()!r})")

    report_top = (root.findtext("top-cell") or "").strip()
    if top and report_top != top:
        raise AntennaError(f"report is for cell {report_top!r}, not {top!r}")

    categories_element = root.find("categories")
    categories = read_categories(categories_element) if categories_element is not None else {}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        raise AntennaError(f"report lacks rule(s) {', '.join(missing)}, so the deck did not finish")
    unknown = sorted(set(categories) - set(RULES))
    if unknown:
        raise AntennaError(f"report has unknown rule(s) {', '.join(unknown)}")

    rows = {rule: {"markers": 0, "worst": None, "over": 0, "unrated": 0} for rule in RULES}
    items = root.find("items")
    for item in items.findall("item") if items is not None else []:
        rule = unquote(item.findtext("category", ""))
        if rule not in rows:
            raise AntennaError(f"marker of unknown rule {rule!r}")
        row = rows[rule]
        count = int(item.findtext("multiplicity") or 1)
        row["markers"] += count

        key = RATIO_KEYS.get(rule)
        values = marker_values(item)
        ratio = values.get(key) if key else None
        limit = rule_limit(categories[rule])
        if ratio is None or limit is None:
            row["unrated"] += count
            continue
        row["worst"] = ratio if row["worst"] is None else max(row["worst"], ratio)

        # A ratio equal to the limit fails, as it does in the deck.
        if ratio >= limit:
            row["over"] += count

    return report_top, categories, rows


def write_summary(report, top, output, seconds):
    report_top, categories, rows = summarize(report, top)

    lines = [f"report     {report}", f"top cell   {report_top}"]
    if seconds is not None:
        lines.append(f"run time   {seconds} s")
    lines.append("fails at   each rule's limit")
    lines.append("")
    lines.append(f"{'rule':<18} {'limit':>8} {'markers':>8} {'worst':>10} {'over':>6} {'unrated':>8}")

    failures = 0
    for rule, row in rows.items():
        limit = rule_limit(categories[rule]) if rule in RATED_RULES else None
        worst = "-" if row["worst"] is None else f"{row['worst']:.1f}"
        limit_text = "-" if limit is None else f"{limit:g}"
        failures += row["over"] + row["unrated"]
        lines.append(f"{rule:<18} {limit_text:>8} {row['markers']:>8} {worst:>10} {row['over']:>6} {row['unrated']:>8}")

    markers = sum(row["markers"] for row in rows.values())
    lines.append("")
    lines.append(f"markers    {markers}")
    lines.append(f"failing    {failures}")
    lines.append("RESULT     " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"

    if output:
        Path(output).write_text(text)
    sys.stdout.write(text)
    return failures == 0


# ----------------------------------------------------------------------------
# Bad layouts
# ----------------------------------------------------------------------------

# GDS layers
METAL1 = (8, 0)
VIA1   = (19, 0)
METAL2 = (10, 0)
VIA2   = (29, 0)
METAL3 = (30, 0)

# Inverter input A and diode pin A centres in the cells' own frames (nm)
INVERTER_PIN = (467, 1685)
DIODE_PIN    = (505, 1790)

# A Metal2 line of 0.3 um by 300 um on the 0.24 um2 gate of sg13g2_inv_1
# gives a ratio near 373. Lines of 165 um and 157 um give 205.7 and 195.8,
# just over and just under the limit of 200 without a diode.
WIRE_WIDTH  = 300
VIA_SIZE    = 190
PAD_SIZE    = 390

# Line length (nm) and the layer that joins a diode to it, by case
CASES = {
    "bare":       (300000, None),
    "late_diode": (300000, "Metal3"),
    "clean":      (300000, "Metal2"),
    "over":       (165000, None),
    "under":      (157000, None),
}


def draw_layouts(cell_library, output_dir):
    import klayout.db as db

    output_dir = Path(output_dir)
    output_dir.mkdir(parents=True, exist_ok=True)

    # Each case gets a fresh copy of the kit's cells.
    for case, (wire_length, diode_layer) in CASES.items():
        layout = db.Layout()
        layout.read(str(cell_library))
        top = layout.create_cell(f"antenna_{case}")
        layers = {spec: layout.layer(*spec) for spec in (METAL1, VIA1, METAL2, VIA2, METAL3)}

        def square(spec, x, y, size):
            half = size // 2
            top.shapes(layers[spec]).insert(db.Box(x - half, y - half, x + half, y + half))

        def via_stack(x, y, upper):
            square(METAL1, x, y, PAD_SIZE)
            square(VIA1, x, y, VIA_SIZE)
            square(METAL2, x, y, PAD_SIZE)
            if upper:
                square(VIA2, x, y, VIA_SIZE)
                square(METAL3, x, y, PAD_SIZE)

        cells = {name: layout.cell(name) for name in ("sg13g2_inv_1", "sg13g2_antennanp")}
        for name, cell in cells.items():
            if cell is None:
                raise AntennaError(f"no cell {name} in {cell_library}")
        inverter = cells["sg13g2_inv_1"].cell_index()
        diode = cells["sg13g2_antennanp"].cell_index()
        top.insert(db.CellInstArray(inverter, db.Trans(0, 0)))

        # Metal2 line on the inverter input
        pin_x, pin_y = INVERTER_PIN
        end_x = pin_x + wire_length
        via_stack(pin_x, pin_y, False)
        top.shapes(layers[METAL2]).insert(db.Box(pin_x, pin_y - WIRE_WIDTH // 2, end_x, pin_y + WIRE_WIDTH // 2))

        # The late diode joins at Metal3, the clean one at Metal2 through its
        # own Metal1 pin.
        if diode_layer:
            diode_x = end_x + 5000
            diode_y = 10000
            top.insert(db.CellInstArray(diode, db.Trans(diode_x, diode_y)))
            tap_x = diode_x + DIODE_PIN[0]
            tap_y = diode_y + DIODE_PIN[1]
            if diode_layer == "Metal3":
                via_stack(tap_x, tap_y, True)
                square(VIA2, end_x, pin_y, VIA_SIZE)
                square(METAL3, end_x, pin_y, PAD_SIZE)
                top.shapes(layers[METAL3]).insert(db.Box(end_x - 150, pin_y - 150, tap_x + 150, pin_y + 150))
                top.shapes(layers[METAL3]).insert(db.Box(tap_x - 150, pin_y - 150, tap_x + 150, tap_y + 150))
            else:
                via_stack(tap_x, tap_y, False)
                top.shapes(layers[METAL2]).insert(db.Box(end_x - 150, pin_y - 150, tap_x + 150, pin_y + 150))
                top.shapes(layers[METAL2]).insert(db.Box(tap_x - 150, pin_y - 150, tap_x + 150, tap_y + 150))

        # Only the case's own cell tree is written.
        options = db.SaveLayoutOptions()
        options.select_cell(top.cell_index())
        path = output_dir / f"antenna_{case}.gds"
        layout.write(str(path), options)
        print(f"antenna: layout {path}")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    derive_command = commands.add_parser("derive", help="write the strict deck")
    derive_command.add_argument("kit_deck")
    derive_command.add_argument("output")

    summary_command = commands.add_parser("summary", help="judge a report of the strict deck")
    summary_command.add_argument("report")
    summary_command.add_argument("--top", help="cell the report must be for")
    summary_command.add_argument("--out", help="summary file")
    summary_command.add_argument("--seconds", type=int, help="run time to note")

    layouts_command = commands.add_parser("layouts", help="draw the bad and clean layouts")
    layouts_command.add_argument("cell_library")
    layouts_command.add_argument("output_dir")

    args = parser.parse_args()
    try:
        if args.command == "derive":
            derive(args.kit_deck, args.output)
            return 0
        if args.command == "summary":
            return 0 if write_summary(args.report, args.top, args.out, args.seconds) else 1
        draw_layouts(args.cell_library, args.output_dir)
        return 0
    except (AntennaError, OSError, ValueError) as error:
        print(f"antenna: FAIL: {error}", file=sys.stderr)
        if args.command == "summary" and args.out:
            Path(args.out).write_text(f"report     {args.report}\nRESULT     FAIL ({error})\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
