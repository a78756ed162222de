import json
import sys

# Picture of the ECO layout: every cell in grey, the macros dark, and the new cells marked in
# red by a square of 1.5 um, since a cell is a few pixels wide at this scale; the wires of the
# rerouted nets in blue. Run as "dump" under openroad -python, then as "draw" with KLayout's
# Python module.

mode = sys.argv[1]

if mode == "dump":
    import odb

    design, changes, boxes = sys.argv[2:5]
    db = odb.dbDatabase.create()
    odb.read_db(db, design)
    block = db.getChip().getBlock()
    record = json.load(open(changes))
    new = set(record["added"])
    with open(boxes, "w") as out:
        for kind, box in (("die", block.getDieArea()), ("core", block.getCoreArea())):
            out.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            box = inst.getBBox()
            if master.isBlock():
                kind = "macro"
            elif inst.getName() in new:
                x = (box.xMin() + box.xMax()) // 2
                y = (box.yMin() + box.yMax()) // 2
                out.write(f"new {x - 750} {y - 750} {x + 750} {y + 750}\n")
                continue
            elif master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
                continue
            else:
                kind = "cell"
            out.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        for name in record["rerouted"] + record.get("released", []):
            net = block.findNet(name)
            if net is None or net.getWire() is None:
                continue
            paths = odb.dbWirePathItr()
            paths.begin(net.getWire())
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    box = shape.shape
                    if not box.isVia():
                        out.write(f"wire {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    sys.exit(0)

import klayout.db as kdb
import klayout.lay as lay

boxes, image = sys.argv[2:4]
styles = {
    "die": ("#000000", 1), "core": ("#bbbbbb", 1), "macro": ("#444444", 5),
    "cell": ("#d9d9d9", 0), "wire": ("#1f77b4", 0), "new": ("#d62728", 0),
}
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("vdp")
layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(styles)}
for line in open(boxes):
    kind, *corners = line.split()
    top.shapes(layers[kind]).insert(kdb.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, (name, (colour, dither)) in enumerate(styles.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@1"
    properties.dither_pattern = dither
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.width = 2 if name in ("die", "new") else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image, 1200, 1010)
