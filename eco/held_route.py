import os
import re
import sys
import time

import odb
from openroad import Design, Tech

# Every net outside the route list keeps its wires exactly: its shapes, patches included, become
# special wiring for the time of the routing, which the router treats as fixed, and only the
# listed nets are routed. Their wires are then written to a database of their own for splicing.
# The router checks only plain spacing against special wiring, not corner and end-of-line
# spacing, so the routing check after the splice names the places where a routed net came too
# close to a held one; each is given to the held net as a guard shape in the next round.

lefs = os.environ["ECO_LEFS"].split()
def_file = os.environ["ECO_DEF"]
route_list = os.environ["ECO_ROUTE_NETS"]
output = os.environ["ECO_ROUTED_ODB"]
released_file = os.environ["ECO_RELEASED_NETS"]
report = os.environ["ECO_ROUTE_DRC"]
guards_file = os.environ["ECO_ROUTE_GUARDS"]
iterations = os.environ.get("ECO_ROUTE_ITERATIONS", "64")
threads = int(os.environ.get("ECO_THREADS", "4"))

start = time.time()
tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(def_file)
block = design.getBlock()

routed = set()
for name in (route_list, released_file):
    if os.path.exists(name):
        with open(name) as handle:
            routed |= {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
missing = [name for name in routed if block.findNet(name) is None]
if missing:
    sys.exit(f"ERROR held_route: nets not in the DEF: {' '.join(sorted(missing)[:10])}")


# the patches at a path's points, which the path iterator leaves out; a RECT's deltas are its
# opcode's datum and the three operands after it
def patches(wire):
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return found
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = [wire.getData(decoder.getJunctionId() + offset) for offset in range(4)]
            found.append((layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))


swires = {}
patch_count = 0


def hold_net(net):
    global patch_count
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    swires[net.getName()] = swire
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    count = 0
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia()
                if via is None:
                    via = box.getVia()
                odb.dbSBox_create(swire, via, shape.point.x(), shape.point.y(), "NONE")
            else:
                odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            count += 1
    for layer, x1, y1, x2, y2 in patches(wire):
        odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "NONE")
        count += 1
        patch_count += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    return count


held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in routed:
        continue
    if net.getWire() is None:
        continue
    shapes += hold_net(net)
    held += 1
for name in routed:
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
guards = 0
if os.path.exists(guards_file):
    with open(guards_file) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            name, layer_name, x1, y1, x2, y2 = line.split()
            if name not in swires:
                continue
            layer = tech.getDB().getTech().findLayer(layer_name)
            if layer is None:
                sys.exit(f"ERROR held_route: guard on unknown layer {layer_name}")
            odb.dbSBox_create(swires[name], layer, int(x1), int(y1), int(x2), int(y2), "NONE")
            guards += 1
print(f"held_route: {held} nets held as {shapes} special shapes ({patch_count} patches), {guards} guard shapes, "
      f"{len(routed)} nets to route, {time.time() - start:.0f} s")

design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(os.environ.get("ECO_ROUTE_SETUP", ""))
design.evalTclString("global_route -allow_congestion -verbose")
print(f"held_route: global route done, {time.time() - start:.0f} s")
design.evalTclString(f"detailed_route -droute_end_iter {iterations} -verbose 1 -output_drc {report}")
print(f"held_route: detailed route done, {time.time() - start:.0f} s")

# A held wire that runs where a new cell needs its pin access leaves a violation that no
# route of the changed nets can clear. Such nets are released and the routing starts again.
sources = set()
with open(report) as handle:
    for line in handle:
        if "srcs:" in line:
            sources |= set(re.findall(r"net:(\S+)", line))
if sources:
    held_sources = sorted(name for name in sources if name not in routed and block.findNet(name) is not None)
    print(f"held_route: violations remain on {len(sources)} nets, {len(held_sources)} of them held")
    if not held_sources:
        sys.exit("ERROR held_route: violations remain on the routed nets alone")
    with open(released_file, "a") as handle:
        handle.write("".join(name + "\n" for name in held_sources))
    sys.exit(3)
design.writeDb(output)
