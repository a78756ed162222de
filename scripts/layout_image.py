import re
import sys

import klayout.db as db
import klayout.lay as lay

boxes, image = sys.argv[1], sys.argv[2]

# colour of each unit, by the first instance names of its cells
units = [
    ("u_core.u_permute", "#d62728"),
    ("u_core", "#1f77b4"),
    ("u_cavlc", "#2ca02c"),
    ("u_xform", "#9467bd"),
    ("u_interp", "#ff7f0e"),
    ("u_ref_fill", "#8c564b"),
    ("u_pixel_fifo", "#e377c2"),
    ("u_reg_bridge", "#17becf"),
    ("", "#7f7f7f"),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("vdp")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


for line in open(boxes):
    kind, name, *corners = line.split()
    shape = db.Box(*map(int, corners))
    if kind == "cell":
        name = name.replace("\\", "")
        unit = next(label for label, _ in units if not label or re.match(re.escape(label) + r"[./]", name))
        top.shapes(layer("cell " + unit)).insert(shape)
    else:
        top.shapes(layer(kind)).insert(shape)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
colours = dict(units)
for name, index in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@1"
    properties.dither_pattern = 0
    if name.startswith("cell "):
        colour = colours[name[5:]]
    else:
        colour = {"die": "#000000", "core": "#bbbbbb", "macro": "#444444", "region": "#000000", "pin": "#000000"}[name]
        properties.dither_pattern = {"die": 1, "core": 1, "macro": 5, "region": 1, "pin": 0}[name]
        properties.width = 2
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.width = 2 if name in ("region", "die") else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image, 1200, 1010)
