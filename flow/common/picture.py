# ============================================================================
# picture.py
# Floorplan picture of a GDS with its supply grid
# ============================================================================

import sys

import pya


def fail(message):
    sys.stderr.write(f"picture: {message}\n")
    sys.stderr.flush()
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# GDS layers of the kit (sg13g2.lyp), drawn shapes on datatype 0
TOP_METAL1   = (126, 0)
TOP_METAL2   = (134, 0)
PR_BOUNDARY  = (189, 4)

# The DEF reader keeps each shape's net name in property 1.
NET_PROPERTY = 1
SUPPLY_NETS  = ("VDD", "VSS")

# Layers of the picture on a white background, as (name, layer, fill,
# frame, frame width), drawn in three passes:
#   floorplan   pale blue-grey tint over the rows of standard cells (fill
#               cells included), amber for the hardened engines, green for
#               the SRAMs
#   straps      VDD red and VSS blue on both top metals, laid over the
#               floorplan at STRAP_OPACITY
#   frames      brown outline of each engine, dark green of each SRAM and
#               black of the die, drawn last at full strength
# The straps of the top cover more than half of the die, so drawn opaque
# they would hide the floorplan beneath.
FLOORPLAN = [
    ("cells",        1, 0xd4dce6, 0xd4dce6, 1),
    ("blocks",       2, 0xf5c76e, 0xf5c76e, 1),
    ("macros",       3, 0x8cc79a, 0x8cc79a, 1),
]
STRAPS = [
    ("VDD TM1",      4, 0xd01010, 0xd01010, 1),
    ("VSS TM1",      5, 0x1030a0, 0x1030a0, 1),
    ("VDD TM2",      6, 0xd01010, 0xd01010, 1),
    ("VSS TM2",      7, 0x1030a0, 0x1030a0, 1),
]
FRAMES = [
    ("block frames", 9, None,     0x5a3200, 2),
    ("macro frames", 10, None,    0x0b3d17, 1),
    ("die",          8, None,     0x000000, 2),
]
LAYER = {name: number for name, number, _, _, _ in FLOORPLAN + STRAPS + FRAMES}
STRAP_OPACITY = 0.3
WHITE         = 0xffffff

SMALL_WIDTH  = 600

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

source = pya.Layout()
source.read(gds_file)
top = source.top_cell()
if top is None:
    fail(f"no top cell in {gds_file}")

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
shapes = {name: canvas.shapes(picture.layer(number, 0)) for name, number in LAYER.items()}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Cell area of the top cell's own standard cells, fill and taps included so
# that the rows read as strips rather than as scattered cells
cell_area = pya.Region()
blocks = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    if name.startswith("sg13g2_"):
        cell_area.insert(instance.bbox())
    elif name.startswith("RM_IHPSG13_"):
        shapes["macros"].insert(instance.bbox())
    else:
        shapes["blocks"].insert(instance.bbox())
        blocks.append(instance)
shapes["cells"].insert(cell_area.merged())

# SRAMs of a hardened block are drawn over the block.
for block in blocks:
    for instance in block.cell.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13_"):
            shapes["macros"].insert(instance.bbox().transformed(block.cplx_trans))


# Outlines are zero-width paths, drawn one or two pixels wide at any scale.
def outline(box):
    corners = [(box.left, box.bottom), (box.left, box.top), (box.right, box.top),
               (box.right, box.bottom), (box.left, box.bottom)]
    return pya.Path([pya.Point(x, y) for x, y in corners], 0)


for fill, frame in (("blocks", "block frames"), ("macros", "macro frames")):
    for shape in shapes[fill].each():
        shapes[frame].insert(outline(shape.bbox()))

# ----------------------------------------------------------------------------
# Core ring and straps
# ----------------------------------------------------------------------------

# Only the top cell's own shapes are taken, so a block shows its outline and
# not its own grid. Signal wires on the top metals are left out by net name.
strap_count = 0
for metal, label in ((TOP_METAL1, "TM1"), (TOP_METAL2, "TM2")):
    index = source.find_layer(*metal)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        net = shape.property(NET_PROPERTY)
        if net in SUPPLY_NETS and shape.polygon is not None:
            shapes[f"{net} {label}"].insert(shape.polygon)
            strap_count += 1
if strap_count == 0:
    fail(f"no supply shapes of {', '.join(SUPPLY_NETS)} on the top metals of {top.name}")

boundary = source.find_layer(*PR_BOUNDARY)
die = top.bbox_per_layer(boundary) if boundary is not None else pya.Box()
if die.empty():
    die = top.bbox()
shapes["die"].insert(outline(die))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)

view.max_hier()


# KLayout draws the last entry of the layer list on top.
def draw(layers, width, height):
    view.clear_layers()
    for name, number, fill, frame, frame_width in layers:
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.name = name
        properties.fill_color = fill if fill is not None else frame
        properties.frame_color = frame
        properties.width = frame_width
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    return view.get_pixels(width, height)


def blend(under, over, opacity):
    mixed = 0
    for shift in (16, 8, 0):
        low = (under >> shift) & 0xff
        high = (over >> shift) & 0xff
        mixed |= round(low + (high - low) * opacity) << shift
    return mixed


def save(path, width, height):
    image = draw(FLOORPLAN, width, height)
    straps = draw(STRAPS, width, height)
    frames = draw(FRAMES, width, height)
    for y in range(height):
        for x in range(width):
            strap = straps.pixel(x, y) & WHITE
            frame = frames.pixel(x, y) & WHITE
            if frame != WHITE:
                image.set_pixel(x, y, 0xff000000 | frame)
            elif strap != WHITE:
                image.set_pixel(x, y, 0xff000000 | blend(image.pixel(x, y) & WHITE, strap, STRAP_OPACITY))
    image.write_png(path)


save(png_file, int(width), int(height))

small_file = png_file[:-len(".png")] + ".small.png" if png_file.endswith(".png") else png_file + ".small.png"
save(small_file, SMALL_WIDTH, round(SMALL_WIDTH * int(height) / int(width)))

print(f"picture: {top.name} with {len(blocks)} blocks and {strap_count} supply shapes, "
      f"written to {png_file} and {small_file}")
