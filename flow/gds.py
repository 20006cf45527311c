import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options

# The technology file names its LEF relative to the DEF, so the views are given in full here.
# Cells come in as placeholders, which the cell libraries' GDS then fill.
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ["MACRO_LEFS"].split()
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
for gds in os.environ["GDS_FILES"].split():
    layout.read(gds)

# The memories have abstract views only and stay empty; any other empty cell is an error.
empty = []
for cell in layout.each_cell():
    if cell.is_ghost_cell() and not cell.name.startswith(("fakeram", "fakeregfile")):
        empty.append(cell.name)
if empty:
    sys.exit("GDS merge: no layout for " + ", ".join(sorted(empty)))

# The cell libraries bring every cell they hold; only the design's own hierarchy is written.
top = layout.cell(os.environ["DESIGN_NAME"])
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(gds_file)
print(f"GDS merge: {top.name} written to {gds_file}")
