#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan and placed DEFs of a level against targets
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

TARGETS = {
    "tf_engine": {
        "utilization":     0.62,
        "max_layer":       "Metal5",
        "supply_layer":    "TopMetal1",
        "supply_pins":     {"TopMetal1"},
        "scan_chains":     4,
        "min_passage":     200.0,
        "facing_halo":     40.0,
    },
    "tf_top": {
        "utilization":     0.62,
        "max_layer":       "TopMetal1",
        "supply_layer":    "TopMetal2",
        "supply_pins":     {"TopMetal1", "TopMetal2"},
        "scan_chains":     4,
        "max_channel":     30.0,
        "facing_halo":     20.0,
    },
}

SCAN_MEAN_LINK = 50.0
UTILIZATION_BAND = 0.02
ISLAND_LIMIT = 0.80
ROWS_KEY = "tf_top_rows_utilization"
STANDARD_CLASSES = {"CORE", "CORE ANTENNACELL", "CORE TIEHIGH", "CORE TIELOW"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TWO_PORT_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
ONE_PORT_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_settings(path):
    """Source the flow's settings in tclsh and return its variables."""
    script = (
        "set ::env(ENGINE_LEF) {}\n"
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || [string match tcl* $name] || $name in {argv argv0 argc env auto_path}} continue\n"
        "  puts \"$name\\t[set $name]\"\n"
        "}\n"
    )
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:2] == ["END", macro]:
                    macro = None
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words and words[0] == "CLASS" and macro not in classes:
                    classes[macro] = " ".join(words[1:])
    return sizes, classes


def read_pending(path):
    keys = set()
    try:
        with open(path) as pending:
            for line in pending:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    except OSError as error:
        sys.exit(f"check_floorplan: cannot read the open items in {path}: {error.strerror}")
    return keys


def def_statements(text, section, path):
    match = re.search(rf"^{section} (\d+) ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    statements = [part.strip() for part in match.group(2).split(";") if part.strip()]
    if len(statements) != int(match.group(1)) or not all(part.startswith("-") for part in statements):
        sys.exit(f"check_floorplan: {path}: cannot read {section}, "
                 f"{len(statements)} statements where {match.group(1)} are declared")
    return statements


def read_def(path, wiring=True):
    """Rows, cells, regions and groups, and with wiring the pins and nets."""
    with open(path) as handle:
        text = handle.read()
    layout = {"path": path, "rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "regions": {}, "groups": {}}
    layout["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = layout["dbu"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = tuple(int(value) / dbu for value in die.groups())

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        layout["rows"].append((site, int(x) / dbu, int(y) / dbu, int(count_x), int(count_y), int(step_x) / dbu))
    if len(layout["rows"]) != len(re.findall(r"^ROW ", text, re.M)):
        sys.exit(f"check_floorplan: {path}: cannot read every ROW statement")

    for statement in def_statements(text, "COMPONENTS", path):
        words = statement.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (int(placed.group(1)) / dbu, int(placed.group(2)) / dbu, placed.group(3)) if placed else None
        layout["components"][words[1]] = {"master": words[2], "location": location}

    for statement in def_statements(text, "REGIONS", path):
        head = " ".join(re.split(r"\s\+\s", statement)[0].split())
        if not re.fullmatch(r"- \S+( \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+", head):
            sys.exit(f"check_floorplan: {path}: cannot read region '{head[:80]}'")
        corners = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", head)]
        layout["regions"][head.split()[1]] = [
            (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))
            for first, second in zip(corners[::2], corners[1::2])]

    for statement in def_statements(text, "GROUPS", path):
        parts = re.split(r"\s\+\s", statement)
        words = parts[0].split()
        region = [part.split()[1] for part in parts[1:] if part.split()[0] == "REGION"]
        layout["groups"][words[1]] = {"members": words[2:], "region": region[0] if region else None}

    if not wiring:
        return layout

    for statement in def_statements(text, "PINS", path):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\S+)", statement)
        ports = []
        for port in statement.split("+ PORT"):
            position = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", port)
            if position:
                for layer in re.findall(r"\+ LAYER (\S+)", port):
                    ports.append((layer, int(position.group(1)) / dbu, int(position.group(2)) / dbu))
        layout["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "ports": ports}

    for statement in def_statements(text, "NETS", path):
        name = statement.split()[1]
        head = statement.split("+")[0]
        layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        layout["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", special.group(1)))
    return layout


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def component_box(component, sizes):
    x, y, orient = component["location"]
    width, height = sizes[component["master"]]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def row_boxes(layout, sizes):
    boxes = []
    for site, x, y, count_x, count_y, step_x in layout["rows"]:
        if site not in sizes:
            sys.exit(f"check_floorplan: no LEF size for the site {site}")
        site_width, site_height = sizes[site]
        if count_x > 1 and abs(step_x - site_width) > 1e-6:
            sys.exit(f"check_floorplan: {layout['path']}: a row of {site} steps {step_x} um, "
                     f"not the site width of {site_width} um")
        boxes.append((x, y, x + count_x * site_width, y + count_y * site_height))
    return boxes


def covered_area(box, cover):
    """Area of a box under the union of the rectangles in cover."""
    pieces = []
    for other in cover:
        piece = (max(box[0], other[0]), max(box[1], other[1]), min(box[2], other[2]), min(box[3], other[3]))
        if piece[0] < piece[2] and piece[1] < piece[3]:
            pieces.append(piece)
    edges = sorted({x for piece in pieces for x in (piece[0], piece[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        reach = -math.inf
        height = 0.0
        for low, high in sorted((piece[1], piece[3]) for piece in pieces if piece[0] <= left and piece[2] >= right):
            height += max(0.0, high - max(low, reach))
            reach = max(reach, high)
        area += height * (right - left)
    return area


def origin_inside(component, boxes):
    if not component["location"]:
        return False
    x, y, _ = component["location"]
    return any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes)


def pin_edge(position, die):
    x, y = position
    if abs(y - die[3]) < 1.0:
        return "top"
    if abs(y - die[1]) < 1.0:
        return "bottom"
    if abs(x - die[0]) < 1.0:
        return "left"
    if abs(x - die[2]) < 1.0:
        return "right"
    return "inside"


def macros(layout, sizes, master):
    found = []
    for name, component in sorted(layout["components"].items()):
        if component["master"] == master and component["location"]:
            found.append((name, component_box(component, sizes), component["location"][2]))
    return found


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.open = 0

    def line(self, tag, name, detail):
        print(f"{tag}  {name:<22} {detail}")

    def check(self, name, ok, detail):
        self.line("PASS" if ok else "FAIL", name, detail)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def listed(self, name, detail):
        self.line("OPEN", name, detail)
        self.open += 1

    def figure(self, name, detail):
        self.line("INFO", name, detail)


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

def standard_cells(layout, classes):
    return {name: component for name, component in layout["components"].items()
            if classes[component["master"]] in STANDARD_CLASSES}


def cell_area(cells, sizes):
    return sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in cells)


def level_figure(layout, sizes, classes):
    rows = sum((box[2] - box[0]) * (box[3] - box[1]) for box in row_boxes(layout, sizes))
    return cell_area(standard_cells(layout, classes).values(), sizes), rows


def region_figure(layout, sizes, classes, boxes):
    """Cells by placement origin over the rows inside the boxes."""
    cells = [cell for cell in standard_cells(layout, classes).values() if origin_inside(cell, boxes)]
    rows = sum(covered_area(row, boxes) for row in row_boxes(layout, sizes))
    return cell_area(cells, sizes), rows


def within(value, low, high):
    return low - 1e-9 <= value <= high + 1e-9


def share(figure):
    cells, rows = figure
    return f"{cells / rows:.3f}" if rows else "no rows"


def later_figures(layouts, measure):
    """Utilization after placement repair, and after routing where given."""
    return ", ".join(f"{share(measure(layouts[stage]))} in {os.path.basename(layouts[stage]['path'])}"
                     for stage in ("placed", "after") if layouts.get(stage))


def start_cells(layout, name, classes, boxes):
    """Standard cells of a region at the floorplan: its group's members and
    the cells already placed inside it, or the reason they cannot be counted."""
    source = os.path.basename(layout["path"])
    components = layout["components"]
    cells = {cell: component for cell, component in standard_cells(layout, classes).items()
             if origin_inside(component, boxes)}
    group = layout["groups"].get(name)
    if group is None:
        return cells, 0, None
    if group["region"] not in (None, name):
        return None, 0, f"group {name} is assigned to region {group['region']}"
    members = 0
    unmatched = []
    for member in group["members"]:
        if "*" in member:
            pattern = re.compile("".join(".*" if char == "*" else re.escape(char) for char in member))
            names = [cell for cell in components if pattern.fullmatch(cell)]
        else:
            names = [member] if member in components else []
        if not names:
            unmatched.append(member)
        for cell in names:
            if classes[components[cell]["master"]] in STANDARD_CLASSES and cell not in cells:
                cells[cell] = components[cell]
                members += 1
    if unmatched:
        return None, 0, f"no cell in {source} for {len(unmatched)} of the group's members: {', '.join(unmatched[:3])}"
    return cells, members, None


def check_level_utilization(report, level, layouts, sizes, classes, target, pending):
    start = layouts["floorplan"]
    cells, rows = level_figure(start, sizes, classes)
    value = cells / rows if rows else 0.0
    low, high = target - UTILIZATION_BAND, target + UTILIZATION_BAND
    detail = (f"{value:.3f} of {rows:.0f} um2 of rows in {os.path.basename(start['path'])}, "
              f"target {target:.2f} ({low:.2f} to {high:.2f})")
    met = within(value, low, high)
    if met or level != "tf_top":
        report.check("utilization", met, detail)
    elif ROWS_KEY in pending[1]:
        report.listed("utilization", f"{detail}, listed as {ROWS_KEY}")
    else:
        report.check("utilization", False, f"{detail}, {ROWS_KEY} not listed in {pending[0]}")
    report.figure("after repair", later_figures(layouts, lambda layout: level_figure(layout, sizes, classes)))


def check_regions(report, layouts, sizes, classes, target):
    start = layouts["floorplan"]
    after = layouts.get("after")
    source = os.path.basename(start["path"])
    regions = start["regions"]
    low, high = target - UTILIZATION_BAND, target + UTILIZATION_BAND
    mains = sorted(name for name in regions if name.startswith("main_"))
    islands = sorted(name for name in regions if name.startswith("island_"))

    def later(boxes):
        return later_figures(layouts, lambda layout: region_figure(layout, sizes, classes, boxes))

    # Main regions, counted by group since little is placed yet
    if not mains:
        report.check("main regions", False,
                     f"no main_* region in {source}, so the top's own logic is held to no band")
    for name in mains:
        boxes = regions[name]
        cells, members, fault = start_cells(start, name, classes, boxes)
        _, rows = region_figure(start, sizes, classes, boxes)
        if not fault and name not in start["groups"]:
            fault = f"no group {name} in {source}"
        if fault or not rows:
            report.check(name, False, fault or f"no rows inside its boxes in {source}")
            continue
        value = cell_area(cells.values(), sizes) / rows
        report.check(name, within(value, low, high),
                     f"{value:.3f} of {rows:.0f} um2 of rows ({members} group cells, {len(cells) - members} more placed inside), "
                     f"target {target:.2f} ({low:.2f} to {high:.2f}); after repair {later(boxes)}")

    # Islands, held to a reserve after hold repair
    if not islands:
        report.check("island regions", False,
                     f"no island_* region in {source}, so no reserve can be measured after hold repair")
    for name in islands:
        boxes = regions[name]
        cells, _, fault = start_cells(start, name, classes, boxes)
        _, rows = region_figure(start, sizes, classes, boxes)
        cells_after, rows_after = region_figure(after, sizes, classes, boxes) if after else (0.0, 0.0)
        if not after:
            fault = fault or "no routed DEF given (--after) to measure the reserve after hold repair"
        if fault or not rows or not rows_after:
            report.check(name, False, fault or "no rows inside its boxes")
            continue
        value = cells_after / rows_after
        placed = region_figure(layouts["placed"], sizes, classes, boxes)
        report.check(name, within(value, 0.0, ISLAND_LIMIT),
                     f"{value:.3f} of {rows_after:.0f} um2 of rows in {os.path.basename(after['path'])}, "
                     f"at most {ISLAND_LIMIT:.2f}, reserve {1 - value:.1%} of the sites; "
                     f"{cell_area(cells.values(), sizes) / rows:.3f} in {source}, {share(placed)} in "
                     f"{os.path.basename(layouts['placed']['path'])}")

    for name in sorted(set(regions) - set(mains) - set(islands)):
        report.figure(name, f"neither main_* nor island_*, no target; after repair {later(regions[name])}")

    cover = [box for boxes in regions.values() for box in boxes]
    rows = row_boxes(start, sizes)
    total = sum((box[2] - box[0]) * (box[3] - box[1]) for box in rows)
    outside = total - sum(covered_area(row, cover) for row in rows)
    report.figure("rows outside regions",
                  f"{outside:.0f} of {total:.0f} um2 of rows ({outside / total if total else 0.0:.1%}) in {source}")

    added = sorted(set(layouts["placed"]["regions"]) - set(regions))
    if added:
        report.figure("later regions", f"{len(added)} regions first in {os.path.basename(layouts['placed']['path'])}: "
                      + ", ".join(added[:4]) + (", ..." if len(added) > 4 else ""))


# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

def check_keepouts(report, layout, sizes, settings, facing_halo):
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    report.check("keep-out setting", halo_y >= facing_halo,
                 f"macro_halo_y {halo_y:.1f} um, at least {facing_halo:.1f} um where macros face the logic")
    rows = row_boxes(layout, sizes)
    intruders = []
    for name, component in layout["components"].items():
        if component["master"] not in BLOCKS or not component["location"]:
            continue
        box = component_box(component, sizes)
        keepout = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        intruders += [name for row in rows if overlaps(row, keepout)]
    report.check("keep-outs", not intruders,
                 f"no row within {halo_x:.0f} x {halo_y:.0f} um of a macro" if not intruders
                 else f"rows reach into the keep-out of {', '.join(sorted(set(intruders))[:4])}")


def check_pins(report, layout, rules):
    die = layout["die"]
    misplaced = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for pattern, edge, low, high in rules:
            if fnmatch.fnmatchcase(name, pattern):
                for layer, x, y in pin["ports"]:
                    side = pin_edge((x, y), die)
                    along = x if side in ("top", "bottom") else y
                    if side != edge or not low - 1e-6 <= along <= high + 1e-6:
                        misplaced.append(f"{name} ({side} {along:.1f})")
                break
        else:
            misplaced.append(f"{name} (no rule)")
    report.check("pin sides", not misplaced,
                 f"{len(layout['pins'])} pins on their edges" if not misplaced
                 else f"{len(misplaced)} off their edge: {', '.join(misplaced[:4])}")


def check_layers(report, layout, settings, target):
    max_layer = settings["max_routing_layer"]
    report.check("routing layer setting", max_layer == target["max_layer"],
                 f"signals up to {max_layer}, target {target['max_layer']}")
    limit = LAYER_ORDER.index(target["max_layer"])
    high = [name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")
            and any(LAYER_ORDER.index(layer) > limit for layer, x, y in pin["ports"])]
    report.check("signal pin layers", not high,
                 f"all at or below {target['max_layer']}" if not high else f"above the limit: {', '.join(high[:4])}")
    supply_limit = LAYER_ORDER.index(target["supply_layer"])
    above = [layer for layer in layout["special_layers"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > supply_limit]
    supply_pins = {layer for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")
                   for layer, x, y in pin["ports"]}
    report.check("supply layers", not above and supply_pins and supply_pins <= target["supply_pins"],
                 f"grid up to {max(layout['special_layers'], key=lambda layer: LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1, default='nothing')}, "
                 f"supply pins on {', '.join(sorted(supply_pins)) or 'nothing'}")


def trace_chains(layout, settings):
    """Follow each scan input through SCD pins, and repair buffers or inverters, to a scan output."""
    loads = {}
    driven = {}
    port_net = {}
    for net, connections in layout["nets"].items():
        for component, pin in connections:
            loads.setdefault(net, []).append((component, pin))
            if component == "PIN":
                port_net[pin] = net
            elif pin in ("Q", "X", "Y"):
                driven[(component, "out" if pin in ("X", "Y") else pin)] = net

    def passes(component):
        return component in layout["components"] and layout["components"][component]["master"].startswith(PASS_THROUGH)

    def next_stop(net, port_out):
        """The flop or port that a net reaches through buffers, breadth first."""
        frontier = [net]
        for _ in range(40):
            following = []
            for current in frontier:
                for component, pin in loads.get(current, []):
                    if component == "PIN" and pin == port_out:
                        return "PIN"
                    if pin == "SCD":
                        return component
                    if pin == "A" and passes(component) and (component, "out") in driven:
                        following.append(driven[(component, "out")])
            frontier = following
        return None

    chains = []
    for port_in, port_out in zip(settings["scan_in_ports"].split(), settings["scan_out_ports"].split()):
        members = []
        stop = next_stop(port_net.get(port_in), port_out)
        while stop and stop != "PIN" and stop not in members:
            members.append(stop)
            stop = next_stop(driven.get((stop, "Q")), port_out)
        if stop == "PIN":
            chains.append((port_in, port_out, members))
    return chains


def check_scan(report, layout, settings, target):
    chains = trace_chains(layout, settings)
    report.check("scan chains", len(chains) == target["scan_chains"],
                 f"{len(chains)} complete chains, target {target['scan_chains']} "
                 f"({', '.join(str(len(members)) for _, _, members in chains)} flops)")

    pins = {}
    for net, connections in layout["nets"].items():
        for component, pin in connections:
            pins.setdefault(component, {})[pin] = net
    tie_nets = {net for net, connections in layout["nets"].items()
                if any(layout["components"].get(component, {}).get("master", "").startswith("sg13g2_tiehi")
                       for component, pin in connections)}
    port_nets = {net for net, connections in layout["nets"].items() if any(c == "PIN" for c, p in connections)}
    patterns = settings.get("scan_exclude_patterns", "").split()

    def excluded(name):
        connections = pins.get(name, {})
        reset_sync = connections.get("D") in tie_nets and connections.get("RESET_B") in port_nets
        return reset_sync or any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in patterns)

    inside = [name for _, _, members in chains for name in members if excluded(name)]
    report.check("scan exclusions", not inside,
                 "no TAP flop or reset synchronizer first stage in a chain" if not inside
                 else f"{len(inside)} excluded flops chained: {inside[0]}")

    def synchronizer_stage(name):
        loads = [(c, p) for c, p in layout["nets"].get(pins.get(name, {}).get("Q"), []) if c != name]
        return len(loads) == 1 and loads[0][1] == "D" and "df" in layout["components"].get(loads[0][0], {}).get("master", "")

    # A chain stitched by placement links neighbours; long links show an
    # ordering fault and crowd the router.
    links = []
    for _, _, members in chains:
        for first, second in zip(members, members[1:]):
            x1, y1, _ = layout["components"][first]["location"]
            x2, y2, _ = layout["components"][second]["location"]
            links.append(abs(x2 - x1) + abs(y2 - y1))
    mean = sum(links) / len(links) if links else 0.0
    report.check("scan link length", links and mean <= SCAN_MEAN_LINK,
                 f"mean {mean:.1f} um over {len(links)} links, at most {SCAN_MEAN_LINK:.0f}; "
                 f"{sum(links) / 1000:.0f} mm in all, longest {max(links, default=0):.0f} um")

    ends = [members[-1] for _, _, members in chains if members and synchronizer_stage(members[-1])]
    report.check("scan chain ends", not ends,
                 "no chain ends on a synchronizer's first stage" if not ends else f"ends on {', '.join(ends)}")


def check_engine(report, layout, sizes, settings, target):
    stores = macros(layout, sizes, TWO_PORT_MASTER)
    buffers = macros(layout, sizes, ONE_PORT_MASTER)
    middle = (layout["die"][1] + layout["die"][3]) / 2
    upper = [store for store in stores if store[1][1] > middle]
    lower = [store for store in stores if store[1][1] <= middle]
    report.check("store orientation", len(upper) == 2 and len(lower) == 2
                 and all(orient == "N" for _, _, orient in upper) and all(orient == "FS" for _, _, orient in lower),
                 "upper row " + "/".join(orient for _, _, orient in upper) + ", lower row " + "/".join(orient for _, _, orient in lower))
    report.check("buffer orientation", len(buffers) == 2 and all(orient == "FS" for _, _, orient in buffers),
                 "hit buffers " + "/".join(orient for _, _, orient in buffers) + ", pins up")
    if len(upper) == 2:
        west, east = sorted(upper, key=lambda store: store[1][0])
        passage = east[1][0] - west[1][2]
        report.check("store passage", passage >= target["min_passage"],
                     f"{passage:.1f} um between the upper stores, at least {target['min_passage']:.0f}")
        low, high = west[1][2], east[1][0]
    else:
        low, high = 0.0, 0.0
    check_pins(report, layout, [("*", "top", low, high)])


def check_top(report, layout, sizes, settings, target):
    engines = {name: (box, orient) for name, box, orient in macros(layout, sizes, "tf_engine")}
    expected = {"0": ("west", "south", "FS"), "1": ("west", "north", "N"),
                "2": ("east", "north", "N"), "3": ("east", "south", "FS")}
    centre_x = sum(box[0] + box[2] for box, _ in engines.values()) / (2 * max(len(engines), 1))
    centre_y = sum(box[1] + box[3] for box, _ in engines.values()) / (2 * max(len(engines), 1))
    wrong = []
    for name, (box, orient) in engines.items():
        quarter = re.search(r"(\d+)\D*$", name).group(1)
        side_x = "west" if box[0] < centre_x else "east"
        side_y = "south" if box[1] < centre_y else "north"
        if expected.get(quarter) != (side_x, side_y, orient):
            wrong.append(f"{name} {side_y}{side_x} {orient}")
    report.check("engine orientation", len(engines) == 4 and not wrong,
                 f"{len(engines)} engines, E0 SW and E3 SE mirrored, E1 NW and E2 NE upright" if not wrong
                 else f"misplaced: {', '.join(wrong)}")
    boxes = sorted(box for box, _ in engines.values())
    channels = set()
    for first in boxes:
        for second in boxes:
            if second[0] >= first[2] - 1e-6 and abs(second[1] - first[1]) < 1e-6:
                channels.add(round(second[0] - first[2], 3))
            if second[1] >= first[3] - 1e-6 and abs(second[0] - first[0]) < 1e-6:
                channels.add(round(second[1] - first[3], 3))
    report.check("engine channels", channels and max(channels) <= target["max_channel"],
                 f"{', '.join(f'{channel:.2f}' for channel in sorted(channels))} um, at most {target['max_channel']:.0f}")
    calibs = macros(layout, sizes, ONE_PORT_MASTER)
    north = all(box[3] > centre_y and orient == "N" for _, box, orient in calibs)
    report.check("calibration SRAMs", len(calibs) == 4 and north,
                 "/".join(orient for _, _, orient in calibs) + " in the north strip, pins down")

    die = layout["die"]
    margin = float(settings["core_margin"])
    corner_end = margin + float(settings["corner_pin_span"])
    south_end = corner_end + float(settings["south_pin_span"])
    west_start = die[3] - margin - float(settings["west_pin_span"])
    calib_end = max((box[2] for _, box, _ in calibs), default=0.0)
    rules = [(pattern, "bottom", margin, corner_end) for pattern in settings["corner_pins"].split()]
    rules += [(pattern, "bottom", corner_end, south_end) for pattern in settings["south_pins"].split()]
    rules += [(pattern, "left", west_start, die[3] - margin) for pattern in settings["west_pins"].split()]
    rules += [(pattern, "top", calib_end, die[2] - margin) for pattern in settings["north_pins"].split()]
    check_pins(report, layout, rules)

    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    taps = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            taps[name] = sorted(ring_side((x, y), core) for layer, x, y in pin["ports"])
    wanted = ["east", "north", "north", "south", "south"]
    report.check("supply taps", sorted(taps) == ["VDD", "VSS"] and all(sides == wanted for sides in taps.values()),
                 "; ".join(f"{name} {', '.join(sides)}" for name, sides in sorted(taps.items())))


def ring_side(position, core):
    x, y = position
    if y > core[3]:
        return "north"
    if y < core[1]:
        return "south"
    if x > core[2]:
        return "east"
    if x < core[0]:
        return "west"
    return "inside"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

BLOCKS = {TWO_PORT_MASTER, ONE_PORT_MASTER, "tf_engine"}


def main():
    parser = argparse.ArgumentParser(description="Check a level's floorplan and placed DEFs against the floorplan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("floorplan_def", help="the floorplan stage's DEF, for the starting utilization")
    parser.add_argument("--placed", required=True, help="the placement stage's DEF, for the layout checks")
    parser.add_argument("--after", help="the routed DEF, for the islands' reserve after hold repair")
    parser.add_argument("--settings", help="the flow's settings (default flow/LEVEL/settings.tcl)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the engine's abstract")
    parser.add_argument("--pending", default="tb/pending", help="the open items (default tb/pending)")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
            os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_sram", "lef", TWO_PORT_MASTER + ".lef"),
            os.path.join(kit, "sg13g2_sram", "lef", ONE_PORT_MASTER + ".lef")] + args.lef
    sizes, classes = read_lef(lefs)
    with open(lefs[1]) as lef:
        site = re.search(r"SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S)
    sizes[site.group(1)] = (float(site.group(2)), float(site.group(3)))

    settings = read_settings(args.settings or os.path.join("flow", args.level, "settings.tcl"))
    pending = (args.pending, read_pending(args.pending)) if args.level == "tf_top" else None
    layouts = {"floorplan": read_def(args.floorplan_def, wiring=False), "placed": read_def(args.placed)}
    if args.after:
        layouts["after"] = read_def(args.after, wiring=False)
    layout = layouts["placed"]
    target = TARGETS[args.level]
    masters = {component["master"] for stage in layouts.values() for component in stage["components"].values()}
    missing = sorted(masters - (set(sizes) & set(classes)))
    if missing:
        sys.exit(f"check_floorplan: no LEF size or class for {', '.join(missing[:4])}")

    report = Report()
    check_level_utilization(report, args.level, layouts, sizes, classes, target["utilization"], pending)
    if args.level == "tf_top":
        check_regions(report, layouts, sizes, classes, target["utilization"])
    check_keepouts(report, layout, sizes, settings, target["facing_halo"])
    if args.level == "tf_engine":
        check_engine(report, layout, sizes, settings, target)
    else:
        check_top(report, layout, sizes, settings, target)
    check_scan(report, layout, settings, target)
    check_layers(report, layout, settings, target)

    print(f"{report.passed} passed, {report.failed} failed" + (f", {report.open} open" if report.open else ""))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
