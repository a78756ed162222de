import os
import sys

import odb

# The routed nets' wires are copied from the routing session's database into the ECO
# database by decoding and encoding them, layers, vias and pins matched by name.

target_file = os.environ["ECO_SPLICE_INTO"]
routed_file = os.environ["ECO_ROUTED_ODB"]
route_list = os.environ["ECO_ROUTE_NETS"]
output = os.environ["ECO_SPLICED_ODB"]

target_db = odb.dbDatabase.create()
odb.read_db(target_db, target_file)
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()
routed_db = odb.dbDatabase.create()
odb.read_db(routed_db, routed_file)
routed = routed_db.getChip().getBlock()

names = []
for listed in route_list.split():
    with open(listed) as handle:
        names += [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
names = sorted(set(names))


def block_via(via):
    copy = target.findVia(via.getName())
    if copy is not None:
        return copy
    copy = odb.dbVia_create(target, via.getName())
    if via.hasParams():
        rule = via.getViaGenerateRule()
        if rule is not None:
            copy.setViaGenerateRule(target_tech.findViaGenerateRule(rule.getName()))
        copy.setViaParams(via.getViaParams())
    else:
        for box in via.getBoxes():
            layer = target_tech.findLayer(box.getTechLayer().getName())
            odb.dbBox_create(copy, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return copy


def rect_deltas(wire, index):
    return [wire.getData(index + offset) for offset in range(4)]


# every segment and via, and every patch at its point, which the path iterator leaves out
def shapes(wire):
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer_name = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer_name = decoder.getLayer().getName()
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = rect_deltas(wire, decoder.getJunctionId())
            found.append(("patch", layer_name, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            name = box.getTechLayer().getName() if not box.isVia() else (
                box.getTechVia() or box.getVia()).getName()
            found.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


def layer(source):
    return target_tech.findLayer(source.getName())


D = odb.dbWireDecoder
errors = 0
copied = 0
for name in names:
    source_net = routed.findNet(name)
    net = target.findNet(name)
    if source_net is None or net is None or source_net.getWire() is None:
        print(f"ERROR splice: net {name} is missing or unrouted")
        errors += 1
        continue
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    decoder = odb.dbWireDecoder()
    decoder.begin(source_net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    pending = None

    # a path's rule arrives as the next opcode, so a path is started once that is known
    def start(rule=None):
        kind, layer_name, wire_type, junction = pending
        args = [layer(layer_name), wire_type]
        if rule is not None:
            ndr = target.findNonDefaultRule(rule.getNonDefaultRule().getName())
            args.append(ndr.getLayerRule(layer(layer_name)))
        if kind == D.PATH:
            encoder.newPath(*args)
        elif kind == D.JUNCTION:
            encoder.newPathJunction(junctions[junction], *args)
        elif kind == D.SHORT:
            encoder.newPathShort(junctions[junction], *args)
        else:
            encoder.newPathVirtualWire(junctions[junction], *args)

    while True:
        opcode = decoder.next()
        if pending is not None:
            if opcode == D.RULE:
                start(decoder.getRule())
                pending = None
                continue
            start()
            pending = None
        if opcode == D.END_DECODE:
            break
        if opcode in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            junction = decoder.getJunctionValue() if opcode != D.PATH else None
            pending = (opcode, decoder.getLayer(), decoder.getWireType(), junction)
        elif opcode == D.POINT:
            x, y = decoder.getPoint()
            last = (x, y)
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == D.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            last = (x, y)
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == D.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(target_tech.findVia(decoder.getTechVia().getName()))
        elif opcode == D.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(block_via(decoder.getVia()))
        elif opcode == D.RECT:
            # Python gets no deltas from the decoder's getRect; they are the RECT opcode's datum
            # and the three operands after it
            junctions[decoder.getJunctionId()] = encoder.addRect(*rect_deltas(source_net.getWire(),
                                                                              decoder.getJunctionId()))
        elif opcode == D.ITERM:
            source = decoder.getITerm()
            encoder.addITerm(target.findInst(source.getInst().getName()).findITerm(source.getMTerm().getName()))
        elif opcode == D.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        else:
            print(f"ERROR splice: net {name} has opcode {opcode}")
            errors += 1
    encoder.end()
    if shapes(wire) != shapes(source_net.getWire()):
        print(f"ERROR splice: net {name} differs from the routed copy")
        errors += 1
    copied += 1

print(f"splice: {copied} nets copied, {errors} errors")
if errors:
    sys.exit(1)
odb.write_db(target_db, output)
