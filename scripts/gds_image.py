import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, properties, image = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.max_hier()
view.load_layer_props(properties)

# routing layers and the macros' outlines only, so that the picture shows the wiring
shown = re.compile(r"\b(M[2-9] drawing|BOUNDARY|prBoundary)")
node = view.begin_layers()
while not node.at_end():
    current = node.current()
    current.visible = bool(shown.search(current.name or ""))
    node.next()
view.zoom_fit()
view.save_image(image, 1200, 1010)
