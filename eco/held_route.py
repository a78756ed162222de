import os
import re
import sys
import time

import odb
from openroad import Design, Tech

# Every net outside the route list keeps its wires exactly while the listed nets are routed, and
# only the listed nets' wires leave this session (for splicing into the ECO database), so no held
# net is rewritten at all.
#
# Held nets near the changed nets (a shape within ECO_NEAR_UM of a changed net's route guide) keep
# their wiring as routed wiring typed FIXED (in a copy of the DEF): the router rips none of it up
# and checks the routed nets against it with every rule, corner and end-of-line spacing included.
# The other held nets, and any net that the router cannot give pin access (DRT-1231, listed in
# ECO_SPECIAL_NETS by an earlier attempt), are held as special wiring, patches included, which the
# router treats as fixed shapes with plain spacing only; the rule check after the splice covers
# them. A guard shape from an earlier round's rule check becomes an obstruction.
# Exit 0: routed; 5: the router stopped on a pin without access, its net appended to
# ECO_SPECIAL_NETS for the next attempt; 1: failed.

lefs = os.environ["ECO_LEFS"].split()
def_file = os.environ["ECO_DEF"]
route_list = os.environ["ECO_ROUTE_NETS"]
output = os.environ["ECO_ROUTED_ODB"]
report = os.environ["ECO_ROUTE_DRC"]
guards_file = os.environ["ECO_ROUTE_GUARDS"]
log_file = os.environ["ECO_ROUTE_LOG"]
special_file = os.environ["ECO_SPECIAL_NETS"]
iterations = os.environ.get("ECO_ROUTE_ITERATIONS", "20")
threads = int(os.environ.get("ECO_THREADS", "4"))
near_um = float(os.environ.get("ECO_NEAR_UM", "1.0"))

start = time.time()


def names(path):
    if not os.path.exists(path):
        return set()
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}


routed = names(route_list)
special = names(special_file) - routed

# the DEF copy: a regular net's wiring starts with '+ ROUTED' and its NEW parts take that type
fixed_def = output + ".held.def"
in_nets = False
current = None
fixed = 0
with open(def_file) as source, open(fixed_def, "w") as copy:
    for line in source:
        if not in_nets:
            in_nets = line.startswith("NETS ")
        elif line.startswith("END NETS"):
            in_nets = False
        else:
            text = line.lstrip()
            if text.startswith("- "):
                current = text.split()[1]
            elif "+ ROUTED " in line and current not in routed:
                line = line.replace("+ ROUTED ", "+ FIXED ", 1)
                fixed += 1
        copy.write(line)
if fixed == 0:
    sys.exit(f"ERROR held_route: no routed net wiring found in {def_file}")

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(fixed_def)
os.remove(fixed_def)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
missing = [name for name in routed | special if block.findNet(name) is None]
if missing:
    sys.exit(f"ERROR held_route: nets not in the DEF: {' '.join(sorted(missing)[:10])}")
for name in routed:
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)

design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(os.environ.get("ECO_ROUTE_SETUP", ""))
design.evalTclString("global_route -allow_congestion -verbose")
print(f"held_route: global route done, {time.time() - start:.0f} s", flush=True)

# the changed nets' guides, widened by the margin, in bins of 2 um
bin_size = 2 * dbu
margin = round(near_um * dbu)
bins = {}
for name in routed:
    for guide in block.findNet(name).getGuides():
        box = guide.getBox()
        area = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
        for bx in range(area[0] // bin_size, area[2] // bin_size + 1):
            for by in range(area[1] // bin_size, area[3] // bin_size + 1):
                bins.setdefault((bx, by), []).append(area)
if not bins:
    sys.exit("ERROR held_route: the changed nets have no route guides")


def near(x1, y1, x2, y2):
    for bx in range(x1 // bin_size, x2 // bin_size + 1):
        for by in range(y1 // bin_size, y2 // bin_size + 1):
            for gx1, gy1, gx2, gy2 in bins.get((bx, by), ()):
                if x1 <= gx2 and x2 >= gx1 and y1 <= gy2 and y2 >= gy1:
                    return True
    return False


# a wire's shapes: segments and vias from the path iterator, and the patches (RECT) at their
# points, which it leaves out. A patch lies on the layer where the path stands at that point:
# the path's own layer, or after a via the via's other layer.
def wire_shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                found.append(("via", box.getTechVia() or box.getVia(), shape.point.x(), shape.point.y(),
                              (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
            else:
                found.append(("wire", box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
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
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = [wire.getData(decoder.getJunctionId() + offset) for offset in range(4)]
            found.append(("patch", layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))


near_nets = 0
held_special = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in routed or net.getWire() is None:
        continue
    shapes = wire_shapes(net.getWire())
    if net.getName() not in special and any(
            near(*(shape[4] if shape[0] == "via" else shape[2:])) for shape in shapes):
        near_nets += 1
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if shape[0] == "via":
            odb.dbSBox_create(swire, shape[1], shape[2], shape[3], "NONE")
        else:
            odb.dbSBox_create(swire, shape[1], *shape[2:], "NONE")
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()
    held_special += 1

guards = 0
if os.path.exists(guards_file):
    with open(guards_file) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            name, layer_name, x1, y1, x2, y2 = line.split()
            layer = tech.getDB().getTech().findLayer(layer_name)
            if layer is None:
                sys.exit(f"ERROR held_route: guard on unknown layer {layer_name}")
            odb.dbObstruction_create(block, layer, int(x1), int(y1), int(x2), int(y2))
            guards += 1
print(f"held_route: {near_nets} held nets as FIXED routed wiring, {held_special} as special wiring "
      f"({len(special)} for pin access), {guards} guard obstructions, {len(routed)} nets to route, "
      f"{time.time() - start:.0f} s", flush=True)

status = design.evalTclString(f"if {{[catch {{detailed_route -droute_end_iter {iterations} -verbose 1 "
                              f"-output_drc {{{report}}}}} message]}} {{set message}} else {{set message ok}}")
sys.stdout.flush()
# The router reports a pin without access from a worker thread and ends the routing there, which
# reaches this script only through the log.
with open(log_file) as handle:
    found = re.search(r"DRT-1231\] Pin (\S+) does not have access point", handle.read())
if found and "/" in found.group(1):
    inst_name, pin_name = found.group(1).rsplit("/", 1)
    inst = block.findInst(inst_name) or block.findInst(inst_name.replace("\\", ""))
    iterm = inst.findITerm(pin_name) if inst is not None else None
    net = iterm.getNet() if iterm is not None else None
    if net is None or net.getName() in routed:
        sys.exit(f"ERROR held_route: no pin access at {found.group(1)}, a pin of a routed net")
    with open(special_file, "a") as handle:
        handle.write(net.getName() + "\n")
    print(f"held_route: no pin access at {found.group(1)}: net {net.getName()} is held as special wiring "
          f"in the next attempt")
    sys.exit(5)
if status != "ok":
    sys.exit(f"ERROR held_route: detailed route stopped: {status}")
unrouted = sorted(name for name in routed if block.findNet(name).getWire() is None)
if unrouted:
    sys.exit(f"ERROR held_route: {len(unrouted)} nets left without wires, {' '.join(unrouted[:5])}")
print(f"held_route: detailed route done, {time.time() - start:.0f} s", flush=True)

# the router's own count of what is left on the routed nets, for the log; the rule check after
# the splice judges the result
left = 0
with open(report) as handle:
    for line in handle:
        if "srcs:" in line and any(name in routed for name in re.findall(r"net:(\S+)", line)):
            left += 1
print(f"held_route: the router reports {left} violations on routed nets")
design.writeDb(output)
