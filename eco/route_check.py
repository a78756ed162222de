import os
import re
import sys
import time

import odb
from openroad import Design, Tech

# The routing check of the ECO: the router's own rule check over the region of the rerouted
# nets, run on the spliced database, where every net is plain wiring again. A violation between
# a rerouted net and a held one is what the held-net routing cannot see (the router checks only
# plain spacing against special wiring), so each becomes a guard shape of the held net for the
# next routing round, which routes again only the rerouted nets of such violations, with every
# other net held as it now stands (the spliced database, written as a DEF for that round).
# Exit 0: none left; 4: guards, the nets to route again and the DEF written; 1: the check failed.
#
# A violation between two rerouted nets, which a later round may have held apart, routes both
# again. The router's end-of-line readings (its Lef58 rules) are listed and not acted on. A corner
# is acted on however far apart its diagonal is: the sign-off's routing check reads corners as
# the router does (the fourth ECO layout failed it on one whose diagonal, 24.8 nm, met the LEF's
# corner spacing).
# A corner's guard is a strip two database units deep along the held shape's side, over the
# gap's length along the track, so that a rerouted net may still end a few nanometres further on
# or take a neighbouring track; any other violation's guard is its whole marker.

database = os.environ["ECO_CHECK_DB"]
route_lists = os.environ["ECO_ROUTE_NETS"].split()
report = os.environ["ECO_ROUTE_CHECK_RPT"]
guards_file = os.environ["ECO_ROUTE_GUARDS"]
summary = os.environ["ECO_ROUTE_CHECK_SUMMARY"]
again_file = os.environ["ECO_ROUTE_AGAIN"]
round_def = os.environ["ECO_ROUND_DEF"]
threads = int(os.environ.get("ECO_THREADS", "4"))
margin_um = 2.0

start = time.time()
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

routed = set()
for listed in route_lists:
    with open(listed) as handle:
        routed |= {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
# the region: every segment and via of the rerouted nets, with a margin
region = None
for name in sorted(routed):
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        sys.exit(f"ERROR route_check: rerouted net {name} is missing or has no wire")
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            edges = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
            region = edges if region is None else [min(region[0], edges[0]), min(region[1], edges[1]),
                                                   max(region[2], edges[2]), max(region[3], edges[3])]
if region is None:
    sys.exit("ERROR route_check: the rerouted nets have no shapes")
extra = int(margin_um * dbu)
region = [region[0] - extra, region[1] - extra, region[2] + extra, region[3] + extra]

# the region in tiles of its own, checked one after another, since one check over the whole
# region holds about 25 GB; the tiles overlap by the margin, and a violation that two tiles
# report is counted once
design.evalTclString(f"set_thread_count {threads}")
tiles = int(os.environ.get("ECO_CHECK_TILES", "2"))
step_x = (region[2] - region[0] + tiles - 1) // tiles
step_y = (region[3] - region[1] + tiles - 1) // tiles
if os.path.exists(report):
    os.remove(report)
violations = []
seen = set()
for tile_x in range(tiles):
    for tile_y in range(tiles):
        box = [region[0] + tile_x * step_x - extra, region[1] + tile_y * step_y - extra,
               min(region[2], region[0] + (tile_x + 1) * step_x) + extra,
               min(region[3], region[1] + (tile_y + 1) * step_y) + extra]
        part = f"{report}.{tile_x}{tile_y}"
        if os.path.exists(part):
            os.remove(part)
        design.evalTclString(f"drt::check_drc -output_file {{{part}}} -box {{{' '.join(map(str, box))}}}")
        if not os.path.exists(part):
            sys.exit(f"ERROR route_check: the rule check wrote no report for tile {box}")
        # violation type: T / srcs: net:A net:B ... / bbox = (x, y) - (x, y) on Layer L
        current = None
        with open(part) as handle, open(report, "a") as whole:
            for number, line in enumerate(handle, 1):
                whole.write(line)
                text = line.strip()
                if not text:
                    continue
                if text.startswith("violation type:"):
                    current = {"type": text.split(":", 1)[1].strip()}
                elif text.startswith("srcs:") and current is not None:
                    current["sources"] = text.split(None, 1)[1].split() if len(text.split()) > 1 else []
                elif text.startswith("bbox") and current is not None and "sources" in current:
                    found = re.fullmatch(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)",
                                         text)
                    if found is None:
                        sys.exit(f"ERROR route_check: {part}:{number}: unparsed line: {text}")
                    current["box"] = [round(float(value) * dbu) for value in found.groups()[:4]]
                    current["layer"] = found.group(5)
                    key = (current["type"], tuple(current["sources"]), tuple(current["box"]), current["layer"])
                    if key not in seen:
                        seen.add(key)
                        violations.append(current)
                    current = None
                else:
                    sys.exit(f"ERROR route_check: {part}:{number}: unparsed line: {text}")
        if current is not None:
            sys.exit(f"ERROR route_check: {part}: the last violation is incomplete")
        os.remove(part)


def held_shapes(net, layer_name):
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            # after a via the path stands on the via's other layer
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
            layer = top if layer == bottom else bottom
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT and layer == layer_name:
            x1, y1, x2, y2 = [net.getWire().getData(decoder.getJunctionId() + offset) for offset in range(4)]
            found.append((point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if not box.isVia():
                if box.getTechLayer().getName() == layer_name:
                    found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                continue
            via = box.getTechVia() or box.getVia()
            for part in via.getBoxes():
                if part.getTechLayer() is not None and part.getTechLayer().getName() == layer_name:
                    found.append((shape.point.x() + part.xMin(), shape.point.y() + part.yMin(),
                                  shape.point.x() + part.xMax(), shape.point.y() + part.yMax()))
    return found


# the strip of a corner gap along the held shape's side, or None when no held shape meets a
# corner of the gap
def corner_guard(name, layer_name, box):
    x1, y1, x2, y2 = box
    horizontal = tech.getDB().getTech().findLayer(layer_name).getDirection() == "HORIZONTAL"
    for cx, cy in ((x1, y1), (x1, y2), (x2, y1), (x2, y2)):
        for sx1, sy1, sx2, sy2 in held_shapes(block.findNet(name), layer_name):
            if sx1 <= cx <= sx2 and sy1 <= cy <= sy2:
                if horizontal:
                    ax1, ax2 = (x1, x2) if x2 - x1 >= 2 else ((x1 + x2) // 2 - 1, (x1 + x2) // 2 + 1)
                    return (ax1, cy, ax2, cy + 2) if cy == y1 else (ax1, cy - 2, ax2, cy)
                ay1, ay2 = (y1, y2) if y2 - y1 >= 2 else ((y1 + y2) // 2 - 1, (y1 + y2) // 2 + 1)
                return (cx, ay1, cx + 2, ay2) if cx == x1 else (cx - 2, ay1, cx, ay2)
    return None


def holdable(name):
    net = block.findNet(name)
    return net is not None and not net.isSpecial() and name not in routed and net.getWire() is not None


old_guards = set()
if os.path.exists(guards_file):
    with open(guards_file) as handle:
        old_guards = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
new_guards = []
again = set()
eco = []
for violation in violations:
    nets = [source[4:] for source in violation["sources"] if source.startswith("net:")]
    if not any(name in routed for name in nets):
        continue
    held = [name for name in nets if holdable(name)]
    rerouted = [name for name in nets if name in routed]
    x1, y1, x2, y2 = violation["box"]
    # between two rerouted nets, one of which a later round held as it stood: both route again
    kind = "guarded" if held else "between rerouted nets" if len(rerouted) > 1 else "own"
    if kind != "own" and violation["type"].startswith("Lef58"):
        kind = "end-of-line, listed"
    eco.append((violation, held, kind))
    if kind not in ("guarded", "between rerouted nets"):
        continue
    again |= set(rerouted)
    if kind != "guarded":
        continue
    for name in held:
        guard = corner_guard(name, violation["layer"], violation["box"]) if violation["type"] == "Corner Spacing" else None
        if guard is None:
            # a marker of no width is widened to 2 database units, so that the guard is a shape
            gx1, gx2 = (x1, x2) if x2 - x1 >= 2 else ((x1 + x2) // 2 - 1, (x1 + x2) // 2 + 1)
            gy1, gy2 = (y1, y2) if y2 - y1 >= 2 else ((y1 + y2) // 2 - 1, (y1 + y2) // 2 + 1)
            guard = (gx1, gy1, gx2, gy2)
        line = f"{name} {violation['layer']} {' '.join(map(str, guard))}"
        if line not in old_guards and line not in new_guards:
            new_guards.append(line)

with_held = [item for item in eco if item[2] in ("guarded", "between rerouted nets")]
with open(summary, "w") as handle:
    handle.write(f"# generated by eco/route_check.py: the router's rule check over {region} (database units)\n")
    handle.write(f"# {len(violations)} violations in the region, {len(eco)} on rerouted nets, "
                 f"{len(with_held)} of them against a held net or between rerouted nets\n")
    for violation, held, kind in eco:
        handle.write(f"{violation['type']} {violation['layer']} {' '.join(map(str, violation['box']))} "
                     f"{' '.join(violation['sources'])}: {kind}\n")
counts = {}
for _, _, kind in eco:
    counts[kind] = counts.get(kind, 0) + 1
print(f"route_check: {len(violations)} violations in the region, {len(eco)} on rerouted nets "
      f"({', '.join(f'{count} {kind}' for kind, count in sorted(counts.items())) or 'none'}), "
      f"{len(new_guards)} new guards, {time.time() - start:.0f} s")
if not with_held:
    sys.exit(0)
previous_again = set()
if os.path.exists(again_file):
    with open(again_file) as handle:
        previous_again = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
if not new_guards and again <= previous_again and any(item[2] == "guarded" for item in eco):
    sys.exit("ERROR route_check: violations against held nets remain where guards already stand")
with open(guards_file, "a") as handle:
    handle.write("".join(guard + "\n" for guard in new_guards))
with open(again_file, "w") as handle:
    handle.write("# generated by eco/route_check.py: rerouted nets of the guarded violations, to route again\n")
    handle.write("".join(name + "\n" for name in sorted(again)))
design.evalTclString(f"write_def {{{round_def}}}")
print(f"route_check: {len(again)} nets to route again")
sys.exit(4)
