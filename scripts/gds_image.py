# ============================================================================
# gds_image.py  Routed layout picture from a GDS, KLayout batch
# ============================================================================

import os

import pya

# ASAP7 metal layers drawn, lowest first, with their colours
METALS = [
    (19, 0x9090A0),
    (20, 0x4060C0),
    (30, 0x40A060),
    (40, 0xC08030),
    (50, 0xA040A0),
    (60, 0x30A0A0),
    (70, 0xC03030),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(os.environ["GDS"], True)
view.max_hier()
view.clear_layers()
for number, colour in METALS:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number, index + 1)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(os.environ["IMAGE"], int(os.environ.get("WIDTH", "1600")), int(os.environ.get("HEIGHT", "1000")))
