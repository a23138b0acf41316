import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="placed DEF or GDS")
parser.add_argument("output", help="PNG file")
parser.add_argument("--lef", nargs="*", default=[], help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--keepout", type=float, default=0.0, help="keep-out square at the origin, in um")
parser.add_argument("--height", type=int, default=560, help="image height in pixels")
arguments = parser.parse_args()

# READ
# In a DEF the instances carry no geometry of their own, so each takes the size of its LEF macro.
sizes = {}
for path in arguments.lef:
    with open(path) as handle:
        for name, width, height in re.findall(r"^MACRO\s+(\S+)$.*?SIZE\s+(\S+)\s+BY\s+(\S+)", handle.read(), re.S | re.M):
            sizes[name] = (float(width), float(height))

source = db.Layout()
options = db.LoadLayoutOptions()
if arguments.layout.endswith(".def"):
    lefdef = options.lefdef_config
    lefdef.lef_files = arguments.lef
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True
    lefdef.produce_placement_blockages = True
    lefdef.placement_blockage_layer = "PLACEMENT_BLK"
    lefdef.produce_routing = False
    lefdef.produce_special_routing = False
    lefdef.produce_pins = False
    lefdef.produce_obstructions = False
    lefdef.produce_blockages = False
    options.lefdef_config = lefdef
source.read(arguments.layout, options)
top = source.top_cell()
die = top.dbbox()
outline = source.find_layer("OUTLINE")
if outline is not None and not top.shapes(outline).is_empty():
    die = top.dbbox_per_layer(outline)

# CLASSES
# Each placed instance becomes a plain box on the layer of its kind.
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
kinds = ["die", "keepout", "cells", "rams", "tiles"]
layers = {kind: picture.layer(index, 0) for index, kind in enumerate(kinds)}

canvas.shapes(layers["die"]).insert(die)
for instance in top.each_inst():
    name = instance.cell.name
    if name in sizes:
        box = db.DBox(0, 0, *sizes[name]).transformed(instance.dcplx_trans)
    elif name.startswith("VIA") or sizes:
        continue
    else:
        box = instance.dbbox()
    if name.startswith("fakeram"):
        kind = "rams"
    elif name == "processing_tile":
        kind = "tiles"
    elif name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    else:
        kind = "cells"
    canvas.shapes(layers[kind]).insert(box)

blockage = source.find_layer("PLACEMENT_BLK")
if blockage is not None:
    for shape in top.shapes(blockage).each():
        canvas.shapes(layers["keepout"]).insert(shape.dbbox())
if arguments.keepout > 0:
    canvas.shapes(layers["keepout"]).insert(db.DBox(0, 0, arguments.keepout, arguments.keepout))

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(picture, False)
view.clear_layers()
styles = {
    "die": ("#000000", "#ffffff", 1),
    "keepout": ("#c00000", "#ff8080", 5),
    "cells": ("#7a7a7a", "#9a9a9a", 0),
    "rams": ("#1f3f9f", "#5a7fdf", 0),
    "tiles": ("#1f7f3f", "#cfe8d4", 0),
}
for kind in kinds:
    frame, fill, dither = styles[kind]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{kinds.index(kind)}/0@{index + 1}"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = dither if kind != "die" else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = die.height() * 0.01
view.zoom_box(die.enlarged(margin, margin))
height = arguments.height
width = max(1, int(round(height * die.width() / die.height())))
view.save_image_with_options(arguments.output, width, height, 0, 1, 0, die.enlarged(margin, margin), False)
print(f"picture: {arguments.output}, {width} x {height} px, die {die.width():.1f} x {die.height():.1f} um")
