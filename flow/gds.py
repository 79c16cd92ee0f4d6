# GDS of a routed level: its DEF with the layouts of its cells and blocks merged in

import os
import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config
# Relative LEF paths would count from the DEF's folder.
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
# Placement blockages and regions are no mask layers.
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# The cells' LEF shapes give way to their layouts. The DEF's vias come as
# cells of their own, named VIA_*, and stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in gds.split():
    layout.read(path, library_options)

# A hardened block brings its own copy of the cells it uses: the block cell
# and those copies replace what is there, which is the same layout.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in globals().get("blocks", "").split():
    layout.read(path, block_options)

# Library cells that the design does not use
for cell_index in list(layout.each_top_cell()):
    if cell_index != top.cell_index():
        layout.delete_cell_rec(cell_index)

allowed = re.compile(globals().get("allow_empty", "") or r"(?!)")
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    print("gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(out_gds)
print(f"gds: {top.name} written to {out_gds}, {layout.cells()} cells")
