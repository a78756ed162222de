import re
import sys

import klayout.lay as lay

gds, properties, image = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.max_hier()
view.load_layer_props(properties)

# signal layers in solid colours and the macros' blockages in outline, so that the picture
# shows the wiring rather than the cells
colours = {"M2": 0x1f77b4, "M3": 0xd62728, "M4": 0x2ca02c, "M5": 0xff7f0e, "M6": 0x9467bd, "M7": 0x17becf}
node = view.begin_layers()
while not node.at_end():
    current = node.current()
    name = current.name or ""
    wire = re.search(r"\b(M[2-7]) drawing", name)
    blockage = re.search(r"\bM4 blockage", name)
    current.visible = bool(wire or blockage)
    if wire:
        current.fill_color = colours[wire.group(1)]
        current.frame_color = colours[wire.group(1)]
        current.dither_pattern = 0
    elif blockage:
        current.fill_color = 0x404040
        current.frame_color = 0x404040
        current.dither_pattern = 1
    node.next()
view.zoom_fit()
view.save_image(image, 1200, 1010)
