#!/usr/bin/env python3
# ============================================================================
# spare_map.py
# Positions of the spare cell clusters in a DEF
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import numpy as np

from drop_map import BLACK, draw_frame, draw_text, text_size, write_png

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

IMAGE_WIDTH = 900
MARGIN      = 40
MACRO_FILL  = np.array([200, 225, 200], dtype=np.uint8)
SPARE_INK   = np.array([200, 30, 30], dtype=np.uint8)


class MapError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path, block_names):
    units = die = None
    clusters = {}
    macros = []
    in_components = False
    pending = ""
    with open(path) as text:
        for line in text:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    die = [int(value) for value in match.groups()]
            if re.match(r"\s*COMPONENTS\b", line):
                in_components = True
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            if not in_components:
                continue
            pending += line
            if ";" not in line:
                continue
            statement, pending = pending, ""
            match = COMPONENT.match(" ".join(statement.split()))
            if not match:
                continue
            name, master, _, x, y, orient = match.groups()
            name = name.replace("\\", "")
            spare = SPARE.match(name)
            if spare:
                clusters.setdefault(int(spare.group(1)), []).append((name, master, int(x), int(y), orient))
            elif master in block_names:
                macros.append((master, int(x), int(y), orient))
    if units is None or die is None:
        raise MapError(f"{path}: no UNITS or DIEAREA")
    if not clusters:
        raise MapError(f"{path}: no spare cells")
    return units, die, clusters, macros


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def write_table(path, level, units, clusters):
    lines = [f"# spare cell clusters of {level}, written by scripts/spare_map.py from the routed DEF",
             "cluster,x_um,y_um,orient,cells,masters"]
    for index in sorted(clusters):
        cells = clusters[index]
        x = min(cell[2] for cell in cells) / units
        y = min(cell[3] for cell in cells) / units
        masters = " ".join(sorted({cell[1] for cell in cells}))
        lines.append(f"{index},{x:.3f},{y:.3f},{cells[0][4]},{len(cells)},{masters}")
    Path(path).write_text("\n".join(lines) + "\n")


def draw(path, level, units, die, clusters, macros, sizes):
    x1, y1, x2, y2 = (value / units for value in die)
    scale = (IMAGE_WIDTH - 2 * MARGIN) / (x2 - x1)
    height = int((y2 - y1) * scale) + 2 * MARGIN
    image = np.full((height, IMAGE_WIDTH, 3), 255, dtype=np.uint8)

    def pixel(x, y):
        return int(MARGIN + (x - x1) * scale), int(height - MARGIN - (y - y1) * scale)

    for master, x, y, orient in macros:
        width, tall = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, tall = tall, width
        left, bottom = pixel(x / units, y / units)
        right, top = pixel(x / units + width, y / units + tall)
        image[top:bottom, left:right] = MACRO_FILL
        draw_frame(image, left, top, right, bottom)
    for cells in clusters.values():
        cx, cy = pixel(min(cell[2] for cell in cells) / units, min(cell[3] for cell in cells) / units)
        image[max(cy - 3, 0):cy + 4, max(cx - 3, 0):cx + 4] = SPARE_INK
    left, bottom = pixel(x1, y1)
    right, top = pixel(x2, y2)
    draw_frame(image, left, top, right, bottom, width=2)
    title = f"{level} spare clusters {len(clusters)}"
    draw_text(image, title, (IMAGE_WIDTH - text_size(title)[0]) // 2, 10, BLACK)
    write_png(Path(path), image)


def main():
    parser = argparse.ArgumentParser(description="Table and map of the spare cell clusters in a DEF")
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the macros' sizes")
    parser.add_argument("--table", required=True)
    parser.add_argument("--picture", required=True)
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        blocks = {name for name, size in sizes.items() if size[0] > 100.0}
        units, die, clusters, macros = read_def(args.def_file, blocks)
        missing = [index for index, cells in clusters.items() if len(cells) != len(next(iter(clusters.values())))]
        if missing:
            raise MapError(f"clusters {missing} are not whole")
        write_table(args.table, args.level, units, clusters)
        draw(args.picture, args.level, units, die, clusters, macros, sizes)
    except (MapError, OSError) as error:
        sys.exit(f"spare map: {error}")
    print(f"spare map: {args.level}, {len(clusters)} clusters, {sum(len(c) for c in clusters.values())} cells")


if __name__ == "__main__":
    main()
