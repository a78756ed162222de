import bisect
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

start_file = os.environ["ECO_START_ODB"]
cone_file = os.environ["ECO_CONE"]
chains_in = os.environ["ECO_CHAINS_IN"]
chains_out = os.environ["ECO_CHAINS_OUT"]
placed_odb = os.environ["ECO_PLACED_ODB"]
placed_def = os.environ["ECO_PLACED_DEF"]
route_list = os.environ["ECO_ROUTE_NETS"]
changes_file = os.environ["ECO_CHANGES"]
prefix = os.environ.get("ECO_PREFIX", "eco_syntax")

tech = Tech()
design = Design(tech)
design.readDb(start_file)
block = design.getBlock()
db = tech.getDB()
with open(cone_file) as handle:
    cone = json.load(handle)

added = []
removed = []
touched = set()


def fail(message):
    sys.exit(f"ERROR functional: {message}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def connect(iterm, net):
    iterm.connect(net)
    touched.add(net.getName())


# start nets: registers and ports of the base, and a net for every patch net
nets = {}
created = set()
count = 0
for key, info in sorted(cone["nets"].items()):
    if info["kind"] == "state":
        inst = block.findInst(info["inst"])
        if inst is None:
            fail(f"no {info['inst']} in the start database")
        net = inst.findITerm(info["pin"]).getNet()
        if net is None:
            net = odb.dbNet_create(block, f"{prefix}_net_{count}")
            count += 1
            inst.findITerm(info["pin"]).connect(net)
    elif info["kind"] == "port":
        net = block.findBTerm(info["port"]).getNet()
        # past the input buffer, whose output carries the port inside the block; the flow's
        # input buffers are BUF or, after hold repair, HB cells, and the sign-off fails a port
        # that meets logic with no buffer between
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
            outputs = [iterm for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal()]
            net = outputs[0].getNet()
    else:
        net = odb.dbNet_create(block, f"{prefix}_net_{count}")
        count += 1
        touched.add(net.getName())
        created.add(net.getName())
    nets[key] = net

# patch gates
cells = {}
for index, (name, info) in enumerate(sorted(cone["cells"].items())):
    master = db.findMaster(info["master"])
    if master is None:
        fail(f"no master {info['master']}")
    inst = odb.dbInst_create(block, master, f"{prefix}_{index}")
    for pin, key in info["pins"].items():
        connect(inst.findITerm(pin), nets[key])
    cells[name] = inst
    added.append(inst.getName())


# clock trace: a leaf net is ungated when buffers and inverters lead from it to the port
def clock_root(net):
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName(), True
        source = driver(net)
        if source is None:
            return "", False
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            return "", False
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return "", False
        net = inputs[0].getNet()
    return "", False


# chains as the stitch wrote them
chain_lines = open(chains_in).read().splitlines()
chain_of = {}
for number, line in enumerate(chain_lines):
    if line.startswith("chain "):
        for name in re.findall(r"\{([^}]*)\}|(\S+)", line.split(None, 4)[4] if len(line.split(None, 4)) > 4 else ""):
            flop = name[0] or name[1]
            chain_of[flop] = number

# scan flops on ungated clk leaves, as scan neighbours and clock sources
leaf_flops = []
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH") or inst.getName() not in chain_of:
        continue
    net = inst.findITerm("CLK").getNet()
    root, ungated = clock_root(net)
    scan_out = inst.findITerm("QN").getNet()
    follows = scan_out is not None and any(term.getMTerm().getName() == "SI" for term in scan_out.getITerms())
    if root == "clk" and ungated and follows:
        leaf_flops.append(inst)
if not leaf_flops:
    fail("no scan flop on an ungated clk leaf")


# positions of the new cells, each at the mean of what it connects: the driver of a start net
# that it reads, the start cells on a patch net, and the other new cells
def place_estimate(new_insts):
    new_names = {inst.getName() for inst in new_insts}
    anchors = {}
    for inst in new_insts:
        fixed = []
        moving = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND") or iterm.getMTerm().getName() in ("CLK", "SE", "SI"):
                continue
            if net.getName() not in created:
                source = driver(net)
                if source is not None:
                    fixed.append(center(source.getInst()))
                continue
            for other in net.getITerms():
                name = other.getInst().getName()
                if name == inst.getName():
                    continue
                if name in new_names:
                    moving.append(name)
                else:
                    fixed.append(center(other.getInst()))
        anchors[inst.getName()] = (fixed, moving)
    position = {}
    for inst in new_insts:
        fixed, moving = anchors[inst.getName()]
        points = fixed or [center(inst)]
        position[inst.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for _ in range(60):
        for inst in new_insts:
            fixed, moving = anchors[inst.getName()]
            points = fixed + [position[name] for name in moving]
            if points:
                position[inst.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    return position


# new registers: the scan twin of the synthesized flop, on the leaf of the nearest scan flop
# on an ungated clk leaf, and stitched after that flop in its chain
registers = []
for target in cone["targets"]:
    if not target["new"]:
        continue
    synthesized = target["master"]
    match = re.match(r"DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$", synthesized)
    if match is None:
        fail(f"new register {target['inst']} is {synthesized}, which has no scan twin here")
    master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    inst = odb.dbInst_create(block, master, target["inst"])
    for pin, key in target["pins"].items():
        if pin in ("D", "QN"):
            connect(inst.findITerm(pin), nets[key])
    registers.append(inst)
    added.append(inst.getName())

position = place_estimate(list(cells.values()) + registers)
stitched = []
for inst in registers:
    x, y = position[inst.getName()]
    neighbour = min(leaf_flops, key=lambda flop: abs(center(flop)[0] - x) + abs(center(flop)[1] - y))
    connect(inst.findITerm("CLK"), neighbour.findITerm("CLK").getNet())
    connect(inst.findITerm("SE"), neighbour.findITerm("SE").getNet())
    scan_out = neighbour.findITerm("QN").getNet()
    followers = [iterm for iterm in scan_out.getITerms() if iterm.getMTerm().getName() == "SI"]
    ports = [bterm for bterm in scan_out.getBTerms() if bterm.getName().startswith("scan_out")]
    connect(inst.findITerm("SI"), scan_out)
    own = inst.findITerm("QN").getNet()
    for follower in followers:
        follower.disconnect()
        connect(follower, own)
    for port in ports:
        port.disconnect()
        port.connect(own)
    touched.add(scan_out.getName())
    stitched.append((neighbour.getName(), inst.getName()))
    print(f"functional: {inst.getName()} on clock net {neighbour.findITerm('CLK').getNet().getName()}, "
          f"after {neighbour.getName()} in chain {chain_lines[chain_of[neighbour.getName()]].split()[1]}")

# changed inputs of start registers, and the gates that then drive nothing
for target in cone["targets"]:
    if target["new"]:
        continue
    iterm = block.findInst(target["inst"]).findITerm(target["pin"])
    old = iterm.getNet()
    iterm.disconnect()
    connect(iterm, nets[target["net"]])
    dead = [old]
    while dead:
        net = dead.pop()
        if any(term.isInputSignal() for term in net.getITerms()) or net.getBTerms():
            touched.add(net.getName())
            continue
        source = driver(net)
        if source is not None:
            inst = source.getInst()
            if inst.getMaster().isSequential() or inst.getName() in added:
                touched.add(net.getName())
                continue
            inputs = [term.getNet() for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
            removed.append(inst.getName())
            odb.dbInst_destroy(inst)
            dead.extend(inputs)
        touched.discard(net.getName())
        odb.dbNet_destroy(net)

# Shift-mode hold of the input ports as an integrator reads it, with the kit's Liberty and the
# hand-off constraints, before the new cells are legalized.
new_insts = list(cells.values()) + registers
for inst in new_insts:
    x, y = position[inst.getName()]
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")
design.evalTclString("define_corners fast slow")
for corner in ("fast", "slow"):
    for lib in os.environ[f"ECO_LIBS_{corner}"].split():
        design.evalTclString(f"read_liberty -corner {corner} {lib}")
design.evalTclString(f"read_sdc {os.environ['ECO_SHIFT_SDC']}")
for corner in ("fast", "slow"):
    design.evalTclString(f"read_spef -corner {corner} {os.environ['ECO_SPEF']}")
hold_list = os.environ["SHIFT_HOLD_LIST"]
design.evalTclString(f"source {os.path.join(os.path.dirname(os.path.abspath(__file__)), 'shift_hold.tcl')}")
hold_cells = []
with open(hold_list) as handle:
    for line in handle:
        kind, name = line.split()[:2]
        if kind == "instance":
            hold_cells.append(block.findInst(name))
            added.append(name)
        elif kind == "net":
            touched.add(name)
new_insts += hold_cells

# placement: fillers out, every start cell locked, the new cells legalized, fillers back
# where no new cell stands, and the gaps filled
# Only fillers and decaps with no M2 wire over them make way. A new cell under a held M2 wire
# can find its pins blocked, and the router can then clear the violation only by moving the
# held net.
row_height = block.getRows()[0].getSite().getHeight()
m2_spans = {}
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia() or box.getTechLayer().getName() != "M2":
                continue
            for row in range(box.yMin() // row_height, (box.yMax() - 1) // row_height + 1):
                m2_spans.setdefault(row, []).append((box.xMin(), box.xMax()))
m2_index = {}
for row, spans in m2_spans.items():
    spans.sort()
    reach = []
    for low, high in spans:
        reach.append(max(high, reach[-1]) if reach else high)
    m2_index[row] = ([low for low, high in spans], reach)


def under_m2(box):
    row = box.yMin() // row_height
    if row not in m2_index:
        return False
    starts, reach = m2_index[row]
    count = bisect.bisect_left(starts, box.xMax())
    return count > 0 and reach[count - 1] > box.xMin()


fillers = []
kept_under_wire = 0
for inst in list(block.getInsts()):
    if inst.getMaster().isFiller():
        box = inst.getBBox()
        if under_m2(box):
            kept_under_wire += 1
            continue
        fillers.append((inst.getName(), inst.getMaster().getName(), inst.getOrient(), inst.getPlacementStatus(),
                        box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        odb.dbInst_destroy(inst)
status = {}
new_names = {inst.getName() for inst in new_insts}
for inst in block.getInsts():
    if inst.getName() in new_names:
        continue
    status[inst.getName()] = inst.getPlacementStatus()
    inst.setPlacementStatus("LOCKED")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement -verbose")
for inst in block.getInsts():
    if inst.getName() in status:
        inst.setPlacementStatus(status[inst.getName()])

# A filler or decap under a new cell is left out, and what the new cells leave of it is filled
# with fillers of its flavour, so that every other filler stays as it was.
boxes = [inst.getBBox() for inst in new_insts]
fillers_removed = []
fillers_added = []
for name, master, orient, placement, x1, y1, x2, y2 in fillers:
    under = [box for box in boxes if x1 < box.xMax() and box.xMin() < x2 and y1 < box.yMax() and box.yMin() < y2]
    if not under:
        inst = odb.dbInst_create(block, db.findMaster(master), name)
        inst.setOrient(orient)
        inst.setLocation(x1, y1)
        inst.setPlacementStatus(placement)
        continue
    fillers_removed.append(name)
    flavour = master.rsplit("_", 1)[1]
    wide = db.findMaster(f"FILLER_ASAP7_75t_{flavour}")
    narrow = db.findMaster(f"FILLERxp5_ASAP7_75t_{flavour}")
    gaps = [(x1, x2)]
    for box in under:
        gaps = [piece for low, high in gaps
                for piece in ((low, min(high, box.xMin())), (max(low, box.xMax()), high)) if piece[1] > piece[0]]
    for low, high in gaps:
        x = low
        while x < high:
            master_fill = wide if high - x >= wide.getWidth() else narrow
            if high - x < narrow.getWidth():
                fail(f"a gap of {high - x} at ({x}, {y1}) is narrower than a site")
            inst = odb.dbInst_create(block, master_fill, f"{prefix.upper()}_FILLER_{len(fillers_added)}")
            inst.setOrient(orient)
            inst.setLocation(x, y1)
            inst.setPlacementStatus(placement)
            fillers_added.append(inst.getName())
            x += master_fill.getWidth()
design.evalTclString("global_connect")
design.evalTclString("check_placement -verbose")

for inst in new_insts:
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            fail(f"{inst.getName()}/{iterm.getMTerm().getName()} has no supply")
        if iterm.isInputSignal() and iterm.getNet() is None:
            fail(f"{inst.getName()}/{iterm.getMTerm().getName()} is open")

# chain list with the new flops in place
for neighbour, inst in stitched:
    number = chain_of[neighbour]
    fields = chain_lines[number].split(None, 4)
    entry = "{" + neighbour + "}"
    fields[3] = str(int(fields[3]) + 1)
    fields[4] = fields[4].replace(entry, entry + " {" + inst + "}", 1)
    chain_lines[number] = " ".join(fields)
chain_lines[0] = "# generated by eco/functional.py from the stitch's list: chain, clock, scan flops from scan_in to scan_out"
with open(chains_out, "w") as handle:
    handle.write("\n".join(chain_lines) + "\n")

rerouted = sorted(name for name in touched if block.findNet(name) is not None)
with open(route_list, "w") as handle:
    handle.write("\n".join(rerouted) + "\n")
with open(changes_file, "w") as handle:
    json.dump({"added": sorted(added), "hold_cells": [inst.getName() for inst in hold_cells], "removed": sorted(removed), "fillers_removed": sorted(fillers_removed),
               "fillers_added": fillers_added, "rerouted": rerouted, "stitched": stitched}, handle, indent=1)
for name in rerouted:
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
design.writeDb(placed_odb)
odb.write_def(block, placed_def)
print(f"functional: {kept_under_wire} fillers and decaps under M2 wires kept in place")
print(f"functional: {len(added)} cells added ({len(registers)} registers, {len(hold_cells)} shift-mode hold cells), "
      f"{len(removed)} removed, "
      f"{len(fillers_removed)} fillers removed and {len(fillers_added)} added, {len(rerouted)} nets to route")
