#!/usr/bin/env python3
# ============================================================================
# drop_map.py
# Map of the static supply drop over the die
# ============================================================================
"""Draw the static drop of one supply net over the die as a PNG."""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# ----------------------------------------------------------------------------
# Picture settings
# ----------------------------------------------------------------------------

MAP_WIDTH   = 600     # pixels across the die
BINS        = 150     # bins across the die, each the worst drop inside it
TEXT_SCALE  = 2       # pixels per font dot
MARGIN      = 16
BAR_WIDTH   = 18
BAR_GAP     = 14
LABEL_WIDTH = 64

WHITE       = (255, 255, 255)
BLACK       = (0, 0, 0)
NO_DATA     = (225, 225, 225)

# Low drop dark blue, rising through cyan, green and yellow to dark red
COLOURS = np.array([
    (0.00,  30,  40, 130),
    (0.25,  30, 130, 220),
    (0.50,  60, 200, 140),
    (0.75, 245, 215,  50),
    (1.00, 190,  20,  20),
])

# 5 x 7 font, one string of five dots per row
FONT = {
    " ": ["     "] * 7,
    "0": [" ### ", "#   #", "#  ##", "# # #", "##  #", "#   #", " ### "],
    "1": ["  #  ", " ##  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "2": [" ### ", "#   #", "    #", "   # ", "  #  ", " #   ", "#####"],
    "3": ["#####", "   # ", "  #  ", "   # ", "    #", "#   #", " ### "],
    "4": ["   # ", "  ## ", " # # ", "#  # ", "#####", "   # ", "   # "],
    "5": ["#####", "#    ", "#### ", "    #", "    #", "#   #", " ### "],
    "6": ["  ## ", " #   ", "#    ", "#### ", "#   #", "#   #", " ### "],
    "7": ["#####", "    #", "   # ", "  #  ", " #   ", " #   ", " #   "],
    "8": [" ### ", "#   #", "#   #", " ### ", "#   #", "#   #", " ### "],
    "9": [" ### ", "#   #", "#   #", " ####", "    #", "   # ", " ##  "],
    ".": ["     ", "     ", "     ", "     ", "     ", " ##  ", " ##  "],
    ",": ["     ", "     ", "     ", "     ", " ##  ", "  #  ", " #   "],
    "-": ["     ", "     ", "     ", "#####", "     ", "     ", "     "],
    "_": ["     ", "     ", "     ", "     ", "     ", "     ", "#####"],
    ":": ["     ", " ##  ", " ##  ", "     ", " ##  ", " ##  ", "     "],
    "(": ["   # ", "  #  ", " #   ", " #   ", " #   ", "  #  ", "   # "],
    ")": [" #   ", "  #  ", "   # ", "   # ", "   # ", "  #  ", " #   "],
    "%": ["##   ", "##  #", "   # ", "  #  ", " #   ", "#  ##", "   ##"],
    "A": [" ### ", "#   #", "#   #", "#####", "#   #", "#   #", "#   #"],
    "B": ["#### ", "#   #", "#   #", "#### ", "#   #", "#   #", "#### "],
    "C": [" ### ", "#   #", "#    ", "#    ", "#    ", "#   #", " ### "],
    "D": ["#### ", "#   #", "#   #", "#   #", "#   #", "#   #", "#### "],
    "E": ["#####", "#    ", "#    ", "#### ", "#    ", "#    ", "#####"],
    "F": ["#####", "#    ", "#    ", "#### ", "#    ", "#    ", "#    "],
    "G": [" ### ", "#   #", "#    ", "# ###", "#   #", "#   #", " ####"],
    "H": ["#   #", "#   #", "#   #", "#####", "#   #", "#   #", "#   #"],
    "I": [" ### ", "  #  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "J": ["  ###", "   # ", "   # ", "   # ", "   # ", "#  # ", " ##  "],
    "K": ["#   #", "#  # ", "# #  ", "##   ", "# #  ", "#  # ", "#   #"],
    "L": ["#    ", "#    ", "#    ", "#    ", "#    ", "#    ", "#####"],
    "M": ["#   #", "## ##", "# # #", "# # #", "#   #", "#   #", "#   #"],
    "N": ["#   #", "#   #", "##  #", "# # #", "#  ##", "#   #", "#   #"],
    "O": [" ### ", "#   #", "#   #", "#   #", "#   #", "#   #", " ### "],
    "P": ["#### ", "#   #", "#   #", "#### ", "#    ", "#    ", "#    "],
    "Q": [" ### ", "#   #", "#   #", "#   #", "# # #", "#  # ", " ## #"],
    "R": ["#### ", "#   #", "#   #", "#### ", "# #  ", "#  # ", "#   #"],
    "S": [" ####", "#    ", "#    ", " ### ", "    #", "    #", "#### "],
    "T": ["#####", "  #  ", "  #  ", "  #  ", "  #  ", "  #  ", "  #  "],
    "U": ["#   #", "#   #", "#   #", "#   #", "#   #", "#   #", " ### "],
    "V": ["#   #", "#   #", "#   #", "#   #", "#   #", " # # ", "  #  "],
    "W": ["#   #", "#   #", "#   #", "# # #", "# # #", "# # #", " # # "],
    "X": ["#   #", "#   #", " # # ", "  #  ", " # # ", "#   #", "#   #"],
    "Y": ["#   #", "#   #", " # # ", "  #  ", "  #  ", "  #  ", "  #  "],
    "Z": ["#####", "    #", "   # ", "  #  ", " #   ", "#    ", "#####"],
    "a": ["     ", "     ", " ### ", "    #", " ####", "#   #", " ####"],
    "b": ["#    ", "#    ", "# ## ", "##  #", "#   #", "#   #", "#### "],
    "c": ["     ", "     ", " ### ", "#    ", "#    ", "#   #", " ### "],
    "d": ["    #", "    #", " ## #", "#  ##", "#   #", "#   #", " ####"],
    "e": ["     ", "     ", " ### ", "#   #", "#####", "#    ", " ### "],
    "f": ["  ## ", " #  #", " #   ", "###  ", " #   ", " #   ", " #   "],
    "g": ["     ", " ####", "#   #", "#   #", " ####", "    #", " ### "],
    "h": ["#    ", "#    ", "# ## ", "##  #", "#   #", "#   #", "#   #"],
    "i": ["  #  ", "     ", " ##  ", "  #  ", "  #  ", "  #  ", " ### "],
    "j": ["   # ", "     ", "  ## ", "   # ", "   # ", "#  # ", " ##  "],
    "k": ["#    ", "#    ", "#  # ", "# #  ", "##   ", "# #  ", "#  # "],
    "l": [" ##  ", "  #  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "m": ["     ", "     ", "## # ", "# # #", "# # #", "#   #", "#   #"],
    "n": ["     ", "     ", "# ## ", "##  #", "#   #", "#   #", "#   #"],
    "o": ["     ", "     ", " ### ", "#   #", "#   #", "#   #", " ### "],
    "p": ["     ", "     ", "#### ", "#   #", "#### ", "#    ", "#    "],
    "q": ["     ", "     ", " ## #", "#  ##", " ####", "    #", "    #"],
    "r": ["     ", "     ", "# ## ", "##  #", "#    ", "#    ", "#    "],
    "s": ["     ", "     ", " ### ", "#    ", " ### ", "    #", "#### "],
    "t": [" #   ", " #   ", "###  ", " #   ", " #   ", " #  #", "  ## "],
    "u": ["     ", "     ", "#   #", "#   #", "#   #", "#  ##", " ## #"],
    "v": ["     ", "     ", "#   #", "#   #", "#   #", " # # ", "  #  "],
    "w": ["     ", "     ", "#   #", "#   #", "# # #", "# # #", " # # "],
    "x": ["     ", "     ", "#   #", " # # ", "  #  ", " # # ", "#   #"],
    "y": ["     ", "     ", "#   #", "#   #", " ####", "    #", " ### "],
    "z": ["     ", "     ", "#####", "   # ", "  #  ", " #   ", "#####"],
}
GLYPHS = {char: np.array([[dot == "#" for dot in row] for row in rows]) for char, rows in FONT.items()}


class MapError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_voltages(path):
    """Return the x and y in um and the voltage of every pin in the file."""
    if not path.is_file():
        raise MapError(f"no voltage file {path}")
    with path.open(newline="") as text:
        rows = csv.reader(text)
        header = [name.strip().lower() for name in next(rows, [])]
        columns = {}
        for key, pattern in (("x", r"^x\b"), ("y", r"^y\b"), ("voltage", r"^voltage")):
            found = [index for index, name in enumerate(header) if re.search(pattern, name)]
            if len(found) != 1:
                raise MapError(f"{path}: no {key} column in the header {','.join(header) or '(empty)'}")
            columns[key] = found[0]
        values = []
        for number, row in enumerate(rows, start=2):
            try:
                values.append([float(row[columns[key]]) for key in ("x", "y", "voltage")])
            except (IndexError, ValueError):
                raise MapError(f"{path} line {number}: cannot read {','.join(row)}") from None
    if not values:
        raise MapError(f"{path}: no pins")
    return np.array(values)


def read_die(arguments, points):
    """Return the die as (x1, y1, x2, y2) in um."""
    if arguments.die:
        sizes = [float(value) for value in arguments.die.split(",")]
        if len(sizes) == 2:
            return (0.0, 0.0, sizes[0], sizes[1])
        if len(sizes) == 4:
            return tuple(sizes)
        raise MapError(f"--die takes W,H or X1,Y1,X2,Y2 in um, not {arguments.die}")
    if arguments.def_file:
        path = Path(arguments.def_file)
        if not path.is_file():
            raise MapError(f"no layout {path}")
        units = area = None
        with path.open() as text:
            for line in text:
                units = units or re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                area = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if area or re.match(r"\s*(COMPONENTS|NETS)\b", line):
                    break
        if not (units and area):
            raise MapError(f"{path}: no DIEAREA with its UNITS before the components")
        return tuple(int(value) / int(units.group(1)) for value in area.groups())
    return (points[:, 0].min(), points[:, 1].min(), points[:, 0].max(), points[:, 1].max())


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

def colour(fractions):
    fractions = np.clip(fractions, 0.0, 1.0)
    return np.stack([np.interp(fractions, COLOURS[:, 0], COLOURS[:, channel]) for channel in (1, 2, 3)],
                    axis=-1).astype(np.uint8)


def text_size(text):
    return (6 * len(text) - 1) * TEXT_SCALE, 7 * TEXT_SCALE


def draw_text(image, text, left, top, ink=BLACK):
    for char in text:
        if char not in GLYPHS:
            raise MapError(f"no glyph for {char!r} in {text!r}")
        dots = np.kron(GLYPHS[char], np.ones((TEXT_SCALE, TEXT_SCALE), dtype=bool))
        image[top:top + dots.shape[0], left:left + dots.shape[1]][dots] = ink
        left += 6 * TEXT_SCALE


def draw_frame(image, left, top, right, bottom, ink=BLACK, width=1):
    for step in range(width):
        image[top + step, left:right + 1] = ink
        image[bottom - step, left:right + 1] = ink
        image[top:bottom + 1, left + step] = ink
        image[top:bottom + 1, right - step] = ink


def ticks(low, high):
    """Round tick values that span low to high, about five of them."""
    span = max(high - low, 1e-3)
    raw = span / 5
    step = min((factor * 10 ** np.floor(np.log10(raw)) for factor in (1, 2, 5, 10)),
               key=lambda candidate: abs(candidate - raw))
    first = np.floor(low / step) * step
    last = np.ceil(high / step) * step
    count = int(round((last - first) / step))
    return [first + index * step for index in range(count + 1)], step


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(b"\x89PNG\r\n\x1a\n"
                     + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def draw_map(points, die, supply, title):
    x1, y1, x2, y2 = die
    drop = np.abs(supply - points[:, 2]) * 1000.0
    worst = int(np.argmax(drop))

    # Worst drop of each bin
    bin_size = (x2 - x1) / BINS
    columns = BINS
    rows = max(1, int(np.ceil((y2 - y1) / bin_size)))
    column = np.clip(((points[:, 0] - x1) / bin_size).astype(int), 0, columns - 1)
    row = np.clip(((points[:, 1] - y1) / bin_size).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), -np.inf)
    np.maximum.at(grid, (row, column), drop)

    # An empty bin between rows of cells takes the worst of its neighbours,
    # so the rows read as areas. Wider gaps (macros, blocks) stay empty.
    padded = np.pad(grid, 1, constant_values=-np.inf)
    neighbours = np.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    grid = np.where(np.isfinite(grid), grid, neighbours)

    values, step = ticks(drop.min(), drop.max())
    low, high = values[0], values[-1]
    decimals = max(0, int(-np.floor(np.log10(step))))

    # Page layout
    scale = MAP_WIDTH / columns
    map_height = int(round(rows * scale))
    title_height = 7 * TEXT_SCALE + MARGIN
    width = MARGIN + MAP_WIDTH + BAR_GAP + BAR_WIDTH + 8 + LABEL_WIDTH + MARGIN
    height = title_height + MARGIN + map_height + MARGIN
    image = np.full((height, width, 3), WHITE, dtype=np.uint8)
    left, top = MARGIN, title_height + MARGIN

    pixel_rows = np.minimum((np.arange(map_height) / scale).astype(int), rows - 1)[::-1]
    pixel_columns = np.minimum((np.arange(MAP_WIDTH) / scale).astype(int), columns - 1)
    picked = grid[np.ix_(pixel_rows, pixel_columns)]
    tile = np.where(np.isfinite(picked)[..., None], colour((picked - low) / (high - low)), np.array(NO_DATA, dtype=np.uint8))
    image[top:top + map_height, left:left + MAP_WIDTH] = tile
    draw_frame(image, left - 1, top - 1, left + MAP_WIDTH, top + map_height, width=2)

    # Worst point, a ring with a cross
    worst_x = left + int((points[worst, 0] - x1) / (x2 - x1) * MAP_WIDTH)
    worst_y = top + map_height - 1 - int((points[worst, 1] - y1) / (y2 - y1) * map_height)
    around = np.indices(image.shape[:2])
    distance = np.hypot(around[0] - worst_y, around[1] - worst_x)
    image[(distance >= 7) & (distance <= 10)] = WHITE
    image[(distance >= 8) & (distance <= 9)] = BLACK
    image[worst_y, max(worst_x - 14, 0):worst_x + 15] = BLACK
    image[max(worst_y - 14, 0):worst_y + 15, worst_x] = BLACK

    # Scale bar in mV
    bar_left = left + MAP_WIDTH + BAR_GAP
    fractions = np.linspace(1.0, 0.0, map_height)
    image[top:top + map_height, bar_left:bar_left + BAR_WIDTH] = colour(fractions)[:, None, :]
    draw_frame(image, bar_left - 1, top - 1, bar_left + BAR_WIDTH, top + map_height)
    for value in values:
        y = top + int(round((high - value) / (high - low) * (map_height - 1)))
        image[y, bar_left + BAR_WIDTH:bar_left + BAR_WIDTH + 5] = BLACK
        label = f"{value:.{decimals}f}"
        _, label_height = text_size(label)
        label_top = min(max(y - label_height // 2, 0), height - label_height)
        draw_text(image, label, bar_left + BAR_WIDTH + 8, label_top)
    draw_text(image, "mV", bar_left, MARGIN)

    caption = f"{title}  worst {drop[worst]:.1f} mV at ({points[worst, 0]:.0f}, {points[worst, 1]:.0f})"
    if text_size(caption)[0] > MAP_WIDTH:
        caption = f"{title}  worst {drop[worst]:.1f} mV"
    draw_text(image, caption, left, MARGIN)
    return image, drop[worst], points[worst]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage_file", type=Path, help="NET.voltage.csv of the drop analysis")
    parser.add_argument("--out", type=Path, required=True, help="PNG to write")
    parser.add_argument("--supply", type=float, required=True,
                        help="voltage at the sources in V, 0 for a ground net")
    parser.add_argument("--die", help="die in um, W,H or X1,Y1,X2,Y2")
    parser.add_argument("--def", dest="def_file", help="layout whose DIEAREA is the die")
    parser.add_argument("--title", default="", help="caption above the map")
    arguments = parser.parse_args()

    try:
        points = read_voltages(arguments.voltage_file)
        die = read_die(arguments, points)
        if die[2] <= die[0] or die[3] <= die[1]:
            raise MapError(f"empty die {die}")
        title = arguments.title or arguments.voltage_file.name.split(".")[0]
        image, worst, place = draw_map(points, die, arguments.supply, title)
    except MapError as error:
        print(f"FAIL drop map: {error}")
        return 1
    write_png(arguments.out, image)
    print(f"drop map: {title} worst {worst:.2f} mV at ({place[0]:.1f}, {place[1]:.1f}) um, "
          f"{len(points)} pins, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
