# ============================================================================
# image.py  Placement picture of the top, KLayout batch
# ============================================================================

import os

import pya

# Kind, fill colour, frame colour, stipple
STYLES = [
    ("keepout", 0xF4B6B6, 0xC02020, 0),
    ("lane", 0xDCE6F5, 0x3060C0, 0),
    ("memory", 0xF3D9A4, 0xB07810, 0),
    ("cell", 0x208040, 0x208040, 0),
    ("pin", 0xC02020, 0xC02020, 0),
    ("die", 0xFFFFFF, 0x000000, 1),
]

layout = pya.Layout()
layout.dbu = 1.0 / 1000
top = layout.create_cell("ucn_top")
layers = {}
for number, (kind, _, _, _) in enumerate(STYLES):
    layers[kind] = layout.layer(number + 1, 0, kind)

# Boxes are in database units of 1 nm
with open(os.environ["BOXES"]) as boxes:
    for line in boxes:
        kind, x_min, y_min, x_max, y_max = line.split()
        box = pya.Box(int(x_min), int(y_min), int(x_max), int(y_max))
        if kind == "pin":
            box = box.enlarged(pya.Vector(800, 800))
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.clear_layers()
for number, (kind, fill, frame, stipple) in enumerate(STYLES):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number + 1, index + 1)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = stipple
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE"], 1600, 1000)
