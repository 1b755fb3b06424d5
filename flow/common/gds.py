# ============================================================================
# gds.py
# GDS of a routed DEF with the kit's cell layouts
# ============================================================================

import re
import sys

import pya


# Under KLayout, sys.exit with a message ends the script with status 0 and
# prints nothing, so a failure is written out and given status 1.
def fail(message):
    sys.stderr.write(f"gds: {message}\n")
    sys.stderr.flush()
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

lefs = lef_files.split()
cell_layouts = cell_files.split()

macros = set()
for path in lefs:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

with open(def_file) as text:
    contents = text.read()
design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", contents, re.MULTILINE).group(1)
pin_count = int(re.search(r"^\s*PINS\s+(\d+)\s*;", contents, re.MULTILINE).group(1))

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# A hardened block's layout holds its own copies of the kit's cells, which
# are the same as those already read, so the first copy of a name stands.
library = pya.Layout()
first_copy = pya.LoadLayoutOptions()
first_copy.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_layouts:
    library.read(path, first_copy)
drawn = {cell.name for cell in library.each_cell()}

# ----------------------------------------------------------------------------
# DEF with the cells taken from their GDS
# ----------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.map_file = map_file
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layouts = [library]
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"no top cell {design} in {def_file}")

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A macro without a drawn layout would come out as its LEF abstract, which
# passes the merge silently and fails only at the decks.
used = {layout.cell(index).name for index in top.each_child_cell()}
abstract = sorted(name for name in used if name in macros and name not in drawn)
if abstract:
    fail(f"{len(abstract)} cells have no layout, such as {', '.join(abstract[:5])}")

# A macro that the DEF reader could not find in the LEFs comes out as an
# empty cell, with only a warning.
empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty())
if empty:
    fail(f"{len(empty)} cells are empty, such as {', '.join(empty[:5])}")

# On this kit a port's name goes on datatype 25 and its shape on datatype 2
# of its metal, beside the drawn shape on datatype 0.
labels = set()
pin_shapes = 0
for info in layout.layer_infos():
    index = layout.layer(info)
    if info.datatype == 25:
        for shape in top.shapes(index).each(pya.Shapes.STexts):
            labels.add(shape.text_string)
    elif info.datatype == 2:
        pin_shapes += top.shapes(index).size()
if len(labels) < pin_count:
    fail(f"{len(labels)} port labels for {pin_count} ports")
if pin_shapes < pin_count:
    fail(f"{pin_shapes} pin shapes for {pin_count} ports")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
layout.write(gds_file)
print(f"gds: {design} with {len(used)} cell masters, {len(labels)} port labels, "
      f"{pin_shapes} pin shapes, written to {gds_file}")
