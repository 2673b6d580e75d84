# ============================================================================
# stream.py : final DEF to GDS with the cells' own layouts
# ============================================================================

# Run as: klayout -zz -r stream.py, with STREAM_LEFS (technology first),
# STREAM_DEF, STREAM_GDS, STREAM_CELLS (GDS files), STREAM_EMPTY (cells
# that may stay empty) and STREAM_LAYERS (the kit's .lyt) in the
# environment.
import os
import sys

import pya

lefs = [os.path.abspath(path) for path in os.environ["STREAM_LEFS"].split()]
cell_files = [os.path.abspath(path) for path in os.environ["STREAM_CELLS"].split()]
allowed_empty = set(os.environ.get("STREAM_EMPTY", "").split())

# The kit's layer map, with the LEFs given here and not those beside the
# DEF. The reader takes relative LEF paths from the DEF's folder, so all are
# made absolute.
technology = pya.Technology()
technology.load(os.environ["STREAM_LAYERS"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
# Macros become empty cells, which the GDS files fill
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.environ["STREAM_DEF"], options)
top = layout.top_cell()

# A cell that the DEF placed takes its layout from the first file that has
# it. The partition's GDS repeats the kit's cells, which are skipped there.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in cell_files:
    layout.read(path, merge)

# Cells that the design does not use are dropped
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

empty = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).is_empty() and layout.cell(index).name not in allowed_empty
)
if empty:
    print("stream: cells without layout: " + " ".join(empty[:20]))
    sys.exit(1)

layout.write(os.environ["STREAM_GDS"])
print(f"stream: {top.name} with {len(top.called_cells())} cells into {os.environ['STREAM_GDS']}")
