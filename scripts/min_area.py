"""
min_area.py
Minimum-area margin of the routed metal of one GDS file

Every routing layer from Metal2 to Metal5 is merged, macros included, and
cut into its connected pieces, as a DRC deck sees them. A piece that lies
wholly inside a macro (an SRAM, or a hardened engine inside the top) is the
macro's own layout, checked where the macro is made, and is reported apart;
every other piece, those that join a macro at a pin included, is the
layout's own routing, and must reach the layer's minimum area from the
technology LEF times (1 + margin). The router asks for that margin while it
routes, so that the kit's extra DRC rules pass with room rather than at the
limit.

    min_area.py check GDS TOPCELL --lef TECH.LEF --map KIT.MAP [--macro GLOB ...] [--margin 0.10]
    min_area.py case OUT.gds --lef TECH.LEF --map KIT.MAP

'case' writes a small layout with one Metal2 piece under the margin and one
at it, on which 'check' must fail. Exit status 1 on a miss, 2 when the check
can't run.
"""

import argparse
import fnmatch
import re
import sys

import klayout.db as db

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def fail_to_run(message):
    print(f"min-area: cannot run: {message}")
    sys.exit(2)


def lef_min_areas(path):
    """AREA of each routing layer, in um2, from the technology LEF."""
    areas = {}
    layer = None
    try:
        text = open(path).read()
    except OSError as error:
        fail_to_run(f"no technology LEF {path}: {error}")
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer in LAYERS and len(words) >= 2 and words[0] == "AREA":
            areas[layer] = float(words[1])
    missing = [name for name in LAYERS if name not in areas]
    if missing:
        fail_to_run(f"no AREA for {', '.join(missing)} in {path}")
    return areas


def drawing_layers(path):
    """GDS layer and datatype of each routing layer's drawn wires."""
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail_to_run(f"no layer map {path}: {error}")
    for line in lines:
        words = line.split()
        if len(words) == 4 and words[0] in LAYERS and "NET" in words[1].split(","):
            found[words[0]] = (int(words[2]), int(words[3]))
    missing = [name for name in LAYERS if name not in found]
    if missing:
        fail_to_run(f"no drawing layer for {', '.join(missing)} in {path}")
    return found


def read_shapes(top, index, block_cells, bands):
    """The layer's shapes, with hardened blocks read only within their bands."""
    shapes = top.begin_shapes_rec(index)
    if block_cells:
        shapes.unselect_cells(list(block_cells))
    region = db.Region(shapes)
    for cell_index, trans, edges in bands:
        cell = top.layout().cell(cell_index)
        for box in edges:
            inner = db.Region(cell.begin_shapes_rec_overlapping(index, box)) & db.Region(box)
            region.insert(inner.transformed(trans))
    return region


def check(args):
    areas = lef_min_areas(args.lef)
    layers = drawing_layers(args.map)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # klayout raises its own types
        fail_to_run(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail_to_run(f"no cell {args.top} in {args.gds}")
    dbu2 = layout.dbu * layout.dbu

    # Macros: cells that match a pattern and are placed by a cell that
    # doesn't, so that an SRAM's own sub-cells don't count again
    matching = {cell.cell_index() for cell in layout.each_cell()
                if any(fnmatch.fnmatch(cell.name, glob) for glob in args.macro)}
    macro_cells = {index for index in matching
                   if any(parent not in matching for parent in layout.cell(index).each_parent_cell())}
    outlines = db.Region()
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() in macro_cells:
            outlines.insert(iterator.trans() * iterator.inst_trans() * iterator.inst_cell().bbox())
        iterator.next()
    print(f"min-area: {args.gds} ({args.top}), {outlines.count()} macros matching {' '.join(args.macro) or '(none)'}")

    # A hardened block's metal is read only in a band along its outline,
    # where the layout's own wires join its pins. A piece cut by the band's
    # inner edge still holds at least band x minimum width of metal, far
    # over the limit, so the cut can hide no small piece.
    block_cells = {index for index in macro_cells
                   if any(fnmatch.fnmatch(layout.cell(index).name, glob) for glob in args.block)}
    band = int(round(args.band / layout.dbu))
    bands = []
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        cell = iterator.inst_cell()
        if cell.cell_index() in block_cells:
            box = cell.bbox()
            edges = [db.Box(box.left, box.bottom, box.left + band, box.top),
                     db.Box(box.right - band, box.bottom, box.right, box.top),
                     db.Box(box.left, box.bottom, box.right, box.bottom + band),
                     db.Box(box.left, box.top - band, box.right, box.top)]
            bands.append((cell.cell_index(), iterator.trans() * iterator.inst_trans(), edges))
        iterator.next()
    if args.block:
        print(f"min-area: {len(bands)} hardened blocks read within {args.band} um of their outlines")

    missed = 0
    for name in LAYERS:
        gds_layer, datatype = layers[name]
        index = layout.find_layer(gds_layer, datatype)
        if index is None:
            fail_to_run(f"{name} ({gds_layer}/{datatype}) is not in {args.gds}")
        region = read_shapes(top, index, block_cells, bands)
        region.merge()
        own = region.not_inside(outlines)
        at_macros = region.inside(outlines)
        limit = areas[name] * (1.0 + args.margin)
        own_areas = sorted(piece.area() * dbu2 for piece in own.each())
        if not own_areas:
            fail_to_run(f"no {name} pieces of the layout's own in {args.gds}")
        under = sum(1 for area in own_areas if area < limit - 1e-9)
        macro_areas = [piece.area() * dbu2 for piece in at_macros.each()]
        status = "PASS" if under == 0 else "FAIL"
        missed += under
        print(f"{status} {name}: {len(own_areas)} own pieces, smallest {own_areas[0]:.4f} um2, "
              f"{under} under {limit:.4f} um2 (rule {areas[name]:.4f} um2 + {args.margin:.0%}); "
              f"{len(macro_areas)} pieces inside macros, smallest "
              f"{min(macro_areas) if macro_areas else float('nan'):.4f} um2 (not judged)")
    if missed:
        print(f"min-area: FAIL, {missed} own pieces under the margin")
        return 1
    print("min-area: PASS")
    return 0


def case(args):
    """One Metal2 piece 5% over the rule's area and one 15% over it."""
    areas = lef_min_areas(args.lef)
    layers = drawing_layers(args.map)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("min_area_case")
    rule = areas["Metal2"]
    width = 0.20
    for index, factor in enumerate((1.05, 1.15)):
        length = rule * factor / width
        box = db.DBox(10.0 * index, 0.0, 10.0 * index + width, length)
        for name in LAYERS:
            gds_layer, datatype = layers[name]
            layer = layout.layer(gds_layer, datatype)
            if name == "Metal2":
                top.shapes(layer).insert(box)
            else:
                # A piece well over the limit keeps every other layer present.
                top.shapes(layer).insert(db.DBox(10.0 * index, 5.0, 10.0 * index + 2.0, 7.0))
    layout.write(args.out)
    print(f"min-area: case written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="minimum-area margin of routed metal")
    sub = parser.add_subparsers(dest="command", required=True)
    run = sub.add_parser("check")
    run.add_argument("gds")
    run.add_argument("top")
    run.add_argument("--lef", required=True)
    run.add_argument("--map", required=True)
    run.add_argument("--macro", action="append", default=[])
    run.add_argument("--margin", type=float, default=0.10)
    run.add_argument("--block", action="append", default=[])
    run.add_argument("--band", type=float, default=5.0)
    make = sub.add_parser("case")
    make.add_argument("out")
    make.add_argument("--lef", required=True)
    make.add_argument("--map", required=True)
    args = parser.parse_args()
    if args.command == "check":
        return check(args)
    return case(args)


if __name__ == "__main__":
    sys.exit(main())
