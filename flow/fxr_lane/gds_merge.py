# ============================================================================
# gds_merge.py : final DEF to GDS with the kit's cell layouts
# ============================================================================

# Run as: klayout -zz -r flow/fxr_lane/gds_merge.py, with GDS_TECH (the
# technology file naming the LEFs), GDS_DEF, GDS_CELLS, GDS_TOP and GDS_OUT
# in the environment.
import os
import sys

import pya

top_name = os.environ["GDS_TOP"]

# DEF with the LEFs that the technology file names
tech = pya.Technology()
tech.load(os.environ["GDS_TECH"])
layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], tech.load_layout_options)

# The DEF reader makes an empty cell for every LEF macro; those are filled
# from the kit's layouts, while the vias it makes stay.
for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["GDS_CELLS"].split():
    layout.read(path)

# Only the design's own tree is kept
merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

faults = 0
for cell in merged.each_cell():
    if cell.name != top_name and cell.is_empty():
        print(f"gds_merge: cell {cell.name} has no layout")
        faults += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds_merge: cell {cell.name} is not placed")
        faults += 1

# Without time stamps the same DEF always gives the same file, so a view
# that sign-off has judged stays valid when make writes it again.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(os.environ["GDS_OUT"], options)

print(f"gds_merge: {sum(1 for _ in merged.each_cell())} cells, {faults} faults")
sys.exit(1 if faults else 0)
