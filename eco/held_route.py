import os
import re
import sys
import time

import odb
from openroad import Design, Tech

# Every net outside the route list keeps its wires exactly: its shapes become special wiring
# for the time of the routing, which the router treats as fixed, and only the listed nets are
# routed. Their wires are then written to a database of their own for splicing.

lefs = os.environ["ECO_LEFS"].split()
def_file = os.environ["ECO_DEF"]
route_list = os.environ["ECO_ROUTE_NETS"]
output = os.environ["ECO_ROUTED_ODB"]
released_file = os.environ["ECO_RELEASED_NETS"]
report = os.environ["ECO_ROUTE_DRC"]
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


def hold_net(net):
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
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
print(f"held_route: {held} nets held as {shapes} special shapes, {len(routed)} nets to route, "
      f"{time.time() - start:.0f} s")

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
