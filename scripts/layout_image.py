# ============================================================================
# layout_image.py : picture of a placed DEF, drawn by KLayout
# ============================================================================

# Run as: klayout -zz -r scripts/layout_image.py, with IMAGE_LEFS
# (technology first), IMAGE_DEF, IMAGE_PNG and IMAGE_WIDTH in the
# environment.
import os

import pya

lefs = os.environ["IMAGE_LEFS"].split()
width = int(os.environ.get("IMAGE_WIDTH", "2400"))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()
view.zoom_fit()

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(os.environ["IMAGE_PNG"], width, height)
