# ============================================================================
# eco_picture.py : routed picture of a metal change, changes marked
# ============================================================================

# Run as: klayout -zz -r flow/common/eco_picture.py, with PICTURE_LEFS
# (technology first), PICTURE_DEF, PICTURE_PNG, PICTURE_LAYERS (the kit's
# .lyt), PICTURE_NETS (the change's list of nets routed again) and
# PICTURE_TITLE in the environment. Optional: PICTURE_NEW_NETS (a pattern
# for the nets the change adds), PICTURE_SPARES (its list of used spare
# cells), PICTURE_CELLS (design cells with a moved pin), PICTURE_ZOOM
# (cells to show enlarged, with PICTURE_ZOOM_MARGIN um around them),
# PICTURE_MACROS and PICTURE_WIDTH.
import fnmatch
import os
import re
import sys

import pya


# KLayout ends a script that exits with a message with status 0, so a
# failure prints its message and exits with 1
def fail(message):
    print("eco_picture: " + message, file=sys.stderr)
    sys.exit(1)


def names_in(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    return open(path).read().split()


image_width = int(os.environ.get("PICTURE_WIDTH", "1600"))
title = os.environ["PICTURE_TITLE"]
touched = names_in(os.environ["PICTURE_NETS"])
new_pattern = os.environ.get("PICTURE_NEW_NETS", "")
spares = names_in(os.environ["PICTURE_SPARES"]) if os.environ.get("PICTURE_SPARES") else []
cells = os.environ.get("PICTURE_CELLS", "").split()
zoom_cells = os.environ.get("PICTURE_ZOOM", "").split()
zoom_margin = float(os.environ.get("PICTURE_ZOOM_MARGIN", "2"))
macros = set(os.environ.get("PICTURE_MACROS", "").split())
supplies = set(os.environ.get("PICTURE_SUPPLIES", "VDD VSS").split())
if not touched:
    fail("the change lists no net")

# ----------------------------------------------------------------------------
# Layout with net and instance names
# ----------------------------------------------------------------------------
technology = pya.Technology()
technology.load(os.environ["PICTURE_LAYERS"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in os.environ["PICTURE_LEFS"].split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_net_names = True
config.net_property_name = "net"
config.produce_inst_names = True
config.instance_property_name = "instance"

layout = pya.Layout()
layout.read(os.environ["PICTURE_DEF"], options)
design = layout.top_cell()
die = design.dbbox()

# ----------------------------------------------------------------------------
# Wires by class
# ----------------------------------------------------------------------------
# New nets share one colour. Nets routed again get a colour each when
# there are three or fewer, otherwise one between them.
new_nets = [net for net in touched if new_pattern and fnmatch.fnmatch(net, new_pattern)]
old_nets = [net for net in touched if net not in new_nets]
net_colours = [0x1f5fff, 0x00a050, 0xff8c00]
classes = []
if new_nets:
    classes.append(("New nets (%d): %s" % (len(new_nets), new_pattern), set(new_nets), 0xe00000))
if 0 < len(old_nets) <= len(net_colours):
    for net, colour in zip(old_nets, net_colours):
        classes.append(("Net %s, routed again" % net, {net}, colour))
elif old_nets:
    classes.append(("Nets that gain or lose a pin, routed again (%d)" % len(old_nets), set(old_nets), 0x1f5fff))

background = pya.Region()
wires = [pya.Region() for _ in classes]
found = set()
routing = [info for info in layout.layer_infos() if re.fullmatch(r"M\d", info.name or "")]
for info in routing:
    for shape in design.shapes(layout.layer(info)).each():
        net = shape.property("net") if shape.prop_id else None
        if net in supplies:
            continue
        polygon = shape.polygon
        if polygon is None:
            continue
        for index, (_, members, _) in enumerate(classes):
            if net in members:
                wires[index].insert(polygon)
                found.add(net)
                break
        else:
            background.insert(polygon)

missing = sorted(set(touched) - found)
if missing:
    fail("no wire found for %s" % " ".join(missing))

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
spare_boxes = {}
cell_boxes = {}
macro_boxes = []
placed = []
for instance in design.each_inst():
    master = instance.cell.name
    if master.startswith("VIA"):
        continue
    name = instance.property("instance") if instance.prop_id else None
    box = instance.dbbox()
    if name in spares:
        spare_boxes[name] = box
    elif name in cells:
        cell_boxes[name] = box
    elif master in macros:
        macro_boxes.append(box)
    elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
        placed.append(box)

missing = sorted((set(spares) - set(spare_boxes)) | (set(cells) - set(cell_boxes)))
if missing:
    fail("no cell %s in the layout" % " ".join(missing))

# Used spares framed by cluster, a micron and a half clear
clusters = {}
for name, box in spare_boxes.items():
    cluster = re.match(r"spare_(\d+)_", name)
    key = cluster.group(1) if cluster else name
    clusters[key] = clusters.get(key, pya.DBox()) + box

# ----------------------------------------------------------------------------
# Sheet
# ----------------------------------------------------------------------------
# Boxes go in as microns, regions in the design's own units
drawing = pya.Layout()
drawing.dbu = layout.dbu
sheet = drawing.create_cell("picture")
layer_colours = []


def new_layer(colour, frame_width=1, filled=True):
    index = drawing.layer(len(layer_colours) + 1, 0)
    layer_colours.append((index, colour, frame_width, filled))
    return index


# Later layers are drawn over earlier ones
background_layer = new_layer(0xdcdcdc)
placed_layer = new_layer(0xb8b8b8, filled=False)
macro_layer = new_layer(0x707070, 2, filled=False)
die_layer = new_layer(0x404040, 2, filled=False)
cell_layer = new_layer(0xffb060, 2)
spare_layer = new_layer(0xff00ff, 2)
wire_layers = [new_layer(colour, 3) for (_, _, colour) in classes]
frame_layer = new_layer(0xff00ff, 2, filled=False)
zoom_layer = new_layer(0x000000, 2, filled=False)
text_layer = new_layer(0x000000)

sheet.shapes(die_layer).insert(die)
sheet.shapes(background_layer).insert(background)
for region, layer in zip(wires, wire_layers):
    sheet.shapes(layer).insert(region)
for box in macro_boxes:
    sheet.shapes(macro_layer).insert(box)
for box in spare_boxes.values():
    sheet.shapes(spare_layer).insert(box)
for box in cell_boxes.values():
    sheet.shapes(cell_layer).insert(box)

generator = pya.TextGenerator.default_generator()
text_height = 0.016 * die.width()


def write(text, x, y, height=text_height):
    glyphs = generator.text(text, drawing.dbu, height / generator.dheight())
    sheet.shapes(text_layer).insert(glyphs.moved(round(x / drawing.dbu), round(y / drawing.dbu)))


for key, box in sorted(clusters.items()):
    frame = box.enlarged(1.5, 1.5)
    sheet.shapes(frame_layer).insert(frame)
    write(key, frame.right + 0.3 * text_height, frame.bottom, 0.8 * text_height)

# ----------------------------------------------------------------------------
# Inset
# ----------------------------------------------------------------------------
# The cells named in PICTURE_ZOOM, enlarged below the whole view, with
# the cell outlines that the whole view leaves out
gap = 1.5 * text_height
legend_left = die.left
legend_top = die.bottom - gap
if zoom_cells:
    zoom = pya.DBox()
    for name in zoom_cells:
        zoom += spare_boxes.get(name) or cell_boxes.get(name) or pya.DBox()
    if zoom.empty():
        fail("no cell of %s to zoom on" % " ".join(zoom_cells))
    zoom = zoom.enlarged(zoom_margin, zoom_margin)
    scale = min(0.55 * die.width() / zoom.width(), 1.6 * die.height() / zoom.height())
    inset = pya.DBox(die.left, legend_top - scale * zoom.height(), die.left + scale * zoom.width(), legend_top)
    place = pya.DCplxTrans(scale, 0, False, inset.left - scale * zoom.left, inset.bottom - scale * zoom.bottom)
    sheet.shapes(zoom_layer).insert(zoom)
    sheet.shapes(zoom_layer).insert(inset)

    clip = pya.Region(zoom.to_itype(drawing.dbu))
    enlarge = pya.ICplxTrans(scale, 0, False, round(place.disp.x / drawing.dbu), round(place.disp.y / drawing.dbu))
    for layer in [background_layer] + wire_layers:
        region = pya.Region(sheet.begin_shapes_rec(layer)) & clip
        sheet.shapes(layer).insert(region.transformed(enlarge))
    for box in placed:
        if box.overlaps(zoom):
            sheet.shapes(placed_layer).insert(place * (box & zoom))
    for box in spare_boxes.values():
        if box.overlaps(zoom):
            sheet.shapes(spare_layer).insert(place * (box & zoom))
    for name, box in cell_boxes.items():
        if box.overlaps(zoom):
            shown = place * box
            sheet.shapes(cell_layer).insert(shown)
            label_y = shown.top + 0.3 * text_height
            if box.center().y < zoom.center().y:
                label_y = shown.bottom - 1.1 * text_height
            write(name, shown.left, label_y, 0.8 * text_height)
    legend_left = inset.right + gap

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------
entries = [(label, layer) for (label, _, _), layer in zip(classes, wire_layers)]
if spare_boxes:
    entries.append(("Used spare cells (%d), framed by cluster: %s"
                    % (len(spare_boxes), ", ".join(sorted(clusters, key=int))), spare_layer))
if cell_boxes:
    entries.append(("Cells with a moved pin: %s" % ", ".join(cells), cell_layer))
entries.append(("Other signal wires", background_layer))
if macro_boxes:
    entries.append(("Partitions and SRAMs, outlined", macro_layer))
if zoom_cells:
    entries.append(("Framed region, enlarged %.0f times below" % scale, zoom_layer))

line = 1.7 * text_height
y = legend_top - text_height
write(title, legend_left, y)
for label, layer in entries:
    y -= line
    swatch = pya.DBox(legend_left, y, legend_left + 1.6 * text_height, y + text_height)
    sheet.shapes(layer).insert(swatch)
    write(label, legend_left + 2.2 * text_height, y)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
sheet_file = os.environ["PICTURE_PNG"] + ".oas"
drawing.write(sheet_file)

view = pya.LayoutView()
view.load_layout(sheet_file, False)
view.max_hier()
view.clear_layers()
for index, colour, frame_width, filled in layer_colours:
    info = drawing.get_info(index)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
box = sheet.dbbox().enlarged(text_height, text_height)
image_height = max(200, int(image_width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(os.environ["PICTURE_PNG"], image_width, image_height)
os.remove(sheet_file)
