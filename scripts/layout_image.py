# ============================================================================
# layout_image.py : picture of a placed DEF, registers coloured by unit
# ============================================================================

# Run as: klayout -zz -r scripts/layout_image.py, with IMAGE_LEFS
# (technology first), IMAGE_DEF and IMAGE_PNG in the environment, and
# IMAGE_GROUPS as "prefix=colour ..." for the units to colour. Spare
# cells are drawn in IMAGE_SPARE_COLOUR, each cluster in a frame.
import os
import re

import pya

lefs = os.environ["IMAGE_LEFS"].split()
image_width = int(os.environ.get("IMAGE_WIDTH", "2400"))
groups = [item.split("=") for item in os.environ.get("IMAGE_GROUPS", "").split()]
spare_colour = int(os.environ.get("IMAGE_SPARE_COLOUR", "ff00ff"), 16)
spare_name = re.compile(r"^spare_(\d+)_")

# Cell sizes from the LEFs, places from the DEF's components
sizes = {}
for lef in lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(os.environ["IMAGE_DEF"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
placement = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")

# One layer a group of cells
drawing = pya.Layout()
drawing.dbu = 0.001
sheet = drawing.create_cell("picture")
outline_layer = drawing.layer(1, 0)
other_layer = drawing.layer(2, 0)
tap_layer = drawing.layer(3, 0)
group_layers = [drawing.layer(10 + index, 0) for index in range(len(groups))]
spare_layer = drawing.layer(90, 0)
frame_layer = drawing.layer(91, 0)
clusters = {}

sheet.shapes(outline_layer).insert(pya.DBox(die[0], die[1], die[2], die[3]))
for match in placement.finditer(components):
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        continue
    name = name.replace("\\", "")
    x, y = float(x) / units, float(y) / units
    cell_x, cell_y = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_x, cell_y = cell_y, cell_x
    layer = other_layer
    spare = spare_name.match(name)
    if spare:
        layer = spare_layer
        box = clusters.get(spare.group(1), pya.DBox())
        clusters[spare.group(1)] = box + pya.DBox(x, y, x + cell_x, y + cell_y)
    elif master.startswith("TAPCELL"):
        layer = tap_layer
    elif master.startswith(("SDF", "DFF", "ICG")):
        for (prefix, _), group_layer in zip(groups, group_layers):
            if name.startswith(prefix):
                layer = group_layer
                break
    sheet.shapes(layer).insert(pya.DBox(x, y, x + cell_x, y + cell_y))

# Frames a micron clear of each cluster
for box in clusters.values():
    sheet.shapes(frame_layer).insert(box.enlarged(1.0, 1.0))

# Colours and picture
sheet_file = os.environ["IMAGE_PNG"] + ".oas"
drawing.write(sheet_file)
colours = {other_layer: 0xc0c0c0, tap_layer: 0x4060ff, outline_layer: 0x404040,
           spare_layer: spare_colour, frame_layer: spare_colour}
for (_, colour), group_layer in zip(groups, group_layers):
    colours[group_layer] = int(colour, 16)

view = pya.LayoutView()
view.load_layout(sheet_file, True)
view.max_hier()
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    layer = drawing.find_layer(properties.source_layer, properties.source_datatype)
    colour = colours.get(layer, 0x808080)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if layer in (outline_layer, frame_layer) else 0
    properties.width = 2 if layer == frame_layer else 1
    view.set_layer_properties(node, properties)
    node.next()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
box = drawing.top_cell().dbbox()
image_height = max(200, int(image_width * box.height() / box.width()))
view.save_image(os.environ["IMAGE_PNG"], image_width, image_height)
os.remove(sheet_file)
