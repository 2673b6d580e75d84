# ============================================================================
# picture.py : picture of the routed top, signal layers by colour
# ============================================================================

# Run as: klayout -zz -r picture.py, with PICTURE_LEFS (technology first),
# PICTURE_DEF, PICTURE_PNG, PICTURE_MACROS (cells whose outlines show) and
# PICTURE_LAYERS (the kit's .lyt) in the environment.
import os

import pya

image_width = int(os.environ.get("PICTURE_WIDTH", "1600"))

technology = pya.Technology()
technology.load(os.environ["PICTURE_LAYERS"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["PICTURE_LEFS"].split()]
options.lefdef_config.read_lef_with_def = False
# Cells and macros as their LEF outlines and pins, wires as drawn
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "BOUNDARY"

layout = pya.Layout()
layout.read(os.environ["PICTURE_DEF"], options)

# Outlines of the macros alone: those of the standard cells and fillers
# would cover the core
macros = set(os.environ.get("PICTURE_MACROS", "").split())
outline_index = layout.find_layer(100, 0)
if outline_index is not None:
    for cell in layout.each_cell():
        if cell.name not in macros:
            cell.shapes(outline_index).clear()
sheet_file = os.environ["PICTURE_PNG"] + ".oas"
layout.write(sheet_file)

# Routing layers M3 to M7, one colour each, and the cell and macro
# outlines. M1 and M2 are mostly the supply rails and M8 and M9 the supply
# mesh, so they are left out and the signal wiring shows.
outline = (100, 0)
die = (235, 0)
colours = {
    outline: 0x404040,
    die: 0x404040,
    (30, 0): 0xd95f02,
    (40, 0): 0x7570b3,
    (50, 0): 0xe7298a,
    (60, 0): 0x66a61e,
    (70, 0): 0xe6ab02,
}

view = pya.LayoutView()
view.load_layout(sheet_file, True)
view.max_hier()
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    key = (properties.source_layer, properties.source_datatype)
    if key in colours:
        properties.fill_color = colours[key]
        properties.frame_color = colours[key]
        properties.dither_pattern = 1 if key in (outline, die) else 0
        properties.visible = True
    else:
        properties.visible = False
    view.set_layer_properties(node, properties)
    node.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
box = layout.top_cell().dbbox()
image_height = max(200, int(image_width * box.height() / box.width()))
view.save_image(os.environ["PICTURE_PNG"], image_width, image_height)
os.remove(sheet_file)
