#!/usr/bin/env python3
# ============================================================================
# abstract_edge.py
# Pin access holes in a partition's abstract
# ============================================================================

"""The abstract writer blocks every used layer over the whole partition and
slightly beyond it, pins included, so a wire that lands on a pin from
outside overlaps the blockage. On the pin layers a hole is cut over each
pin, wider than it by the layer's spacing, so that a wire can land on the
pin only where the pin is. The blockage past the outline stays, because the
partition's own metal reaches past it (a first top whose abstract was
clipped to the outline broke Metal2 and Metal5 spacing there)."""

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------


def subtract(rect, holes):
    """Return rect less the holes, as rectangles cut in columns."""
    x1, y1, x2, y2 = rect
    inside = [(max(hx1, x1), max(hy1, y1), min(hx2, x2), min(hy2, y2))
              for hx1, hy1, hx2, hy2 in holes if hx1 < x2 and hx2 > x1 and hy1 < y2 and hy2 > y1]
    if not inside:
        return [rect]
    edges = sorted({x1, x2} | {h[0] for h in inside} | {h[2] for h in inside})
    pieces = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((h[1], h[3]) for h in inside if h[0] <= left and h[2] >= right)
        bottom = y1
        for low, high in spans:
            if low > bottom:
                pieces.append((left, bottom, right, low))
            bottom = max(bottom, high)
        if bottom < y2:
            pieces.append((left, bottom, right, y2))
    return pieces


def pin_hole(pin, width, height, spacing):
    """The pin widened by the spacing across its edge and run out past it."""
    x1, y1, x2, y2 = pin
    distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    edge = min(distances, key=distances.get)
    if edge == "north":
        return (x1 - spacing, y1, x2 + spacing, height + 1.0)
    if edge == "south":
        return (x1 - spacing, -1.0, x2 + spacing, y2)
    if edge == "east":
        return (x1, y1 - spacing, width + 1.0, y2 + spacing)
    return (-1.0, y1 - spacing, x2, y2 + spacing)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--pin-layers", nargs="+", required=True)
    parser.add_argument("--spacing", type=float, required=True)
    parser.add_argument("--keep-layers", nargs="*", default=[],
                        help="layers whose blockage stays as written, such as supply straps past the outline")
    args = parser.parse_args()

    with open(args.lef_in) as lef:
        lines = lef.read().splitlines()

    size = next((re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line) for line in lines
                 if re.match(r"^\s*SIZE\s", line)), None)
    if size is None:
        sys.exit(f"abstract_edge: no SIZE in {args.lef_in}")
    width, height = float(size.group(1)), float(size.group(2))

    holes = {layer: [] for layer in args.pin_layers}
    in_pin = in_obs = False
    layer = None
    for line in lines:
        if re.match(r"^\s*PIN\s", line):
            in_pin = True
        elif re.match(r"^\s*END\s", line) and in_pin and not line.strip().startswith("END PORT"):
            in_pin = not re.match(r"^\s*END\s+\S+\s*$", line) or line.strip() == "END"
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if match and in_pin and layer in holes:
            x1, y1, x2, y2 = map(float, match.groups()[1:])
            holes[layer].append(pin_hole((x1, y1, x2, y2), width, height, args.spacing))

    output = []
    obs_rects = 0
    cut_rects = 0
    for line in lines:
        if line.strip() == "OBS":
            in_obs = True
        elif in_obs and line.strip() == "END":
            in_obs = False
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line) if in_obs else None
        if match is None or layer in args.keep_layers:
            output.append(line)
            continue
        indent = match.group(1)
        x1, y1, x2, y2 = map(float, match.groups()[1:])
        obs_rects += 1
        for piece in subtract((x1, y1, x2, y2), holes.get(layer, [])):
            cut_rects += 1
            output.append(f"{indent}RECT  {piece[0]:.3f} {piece[1]:.3f} {piece[2]:.3f} {piece[3]:.3f} ;")

    hole_count = sum(len(value) for value in holes.values())
    if hole_count == 0:
        sys.exit(f"abstract_edge: no pin on {', '.join(args.pin_layers)} in {args.lef_in}")
    if obs_rects == 0:
        sys.exit(f"abstract_edge: no blockage in {args.lef_in}")
    with open(args.lef_out, "w") as lef:
        lef.write("\n".join(output) + "\n")
    print(f"abstract_edge: {hole_count} pin holes, {obs_rects} blockages clipped into {cut_rects}")


if __name__ == "__main__":
    main()
