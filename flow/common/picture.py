# ============================================================================
# picture.py
# Layout picture of a GDS with its metal layers
# ============================================================================

import sys

import pya

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# GDS layer numbers of the kit's signal metals, with the colours of the
# picture. The supply straps on the top metals would cover everything else.
METALS = [
    ("Metal2",    10,  0xc04040),
    ("Metal3",    30,  0x40a040),
    ("Metal4",    50,  0xd0b040),
    ("Metal5",    67,  0xa050d0),
]


def fail(message):
    sys.stderr.write(f"picture: {message}\n")
    sys.stderr.flush()
    sys.exit(1)


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, False)
layout = view.cellview(index).layout()
if layout.top_cell() is None:
    fail(f"no top cell in {gds_file}")

view.clear_layers()
for name, number, colour in METALS:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
print(f"picture: {layout.top_cell().name} written to {png_file}")
