# ============================================================================
# routed_image.py : picture of the routed partition from its GDS
# ============================================================================

# Run as: klayout -zz -r flow/fxr_lane/routed_image.py, with IMAGE_GDS and
# IMAGE_PNG in the environment.
import os

import pya

image_width = int(os.environ.get("IMAGE_WIDTH", "2400"))

# Routing layers by GDS number
routing = [
    (20, "M2", 0x4060ff),
    (30, "M3", 0xe04040),
    (40, "M4", 0x30a030),
    (50, "M5", 0xff9000),
    (60, "M6", 0x9040c0),
]

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_GDS"], False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

view.clear_layers()
for number, name, colour in routing:
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@1" % number
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)

box = view.active_cellview().cell.dbbox()
height = int(image_width * box.height() / box.width())
view.resize(image_width, height)
view.zoom_box(box)
view.save_image(os.environ["IMAGE_PNG"], image_width, height)
