# Route the nets of an ECO with every other wire held
#
# Run as: openroad -python -exit eco_held_route.py PATCHED_DEF ROUTED_DEF [GUIDES [RELEASED]]
# with the flow's environment (TECH_LEF, SC_LEF, ADDITIONAL_LEFS,
# FASTROUTE_TCL, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, NUM_CORES,
# REPORTS_DIR).
#
# The detailed router, given a routed block with any change, routes every net
# again in its first pass, and on the partition it did so far worse than from
# a clean start (run record "sve_port, buffer ECO after routing"). Here the
# patched design is read from its DEF into a scratch database, the wires of
# every routed signal net become special wires of a special net, which both
# routers leave alone and route around, and only the nets left without wires
# (those of new, resized or moved cells) are routed, globally and then in
# detail. ROUTED_DEF is this scratch design; eco_splice_def.py takes the new
# nets' wiring from it into the patched DEF.
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

patched_def, routed_def = sys.argv[1], sys.argv[2]
env = os.environ
reports = env["REPORTS_DIR"]


def say(text):
    print(f"[INFO FLW-0990] eco_held_route: {text}", flush=True)


def fail(text):
    print(f"[ERROR FLW-0991] eco_held_route: {text}", flush=True)
    sys.exit(1)


start = time.time()
tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["SC_LEF"].split():
    tech.readLef(lef)
for lef in env.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(patched_def)
block = design.getBlock()
say(f"{patched_def} read in {time.time() - start:.0f} s")

# The router's patches (DEF "RECT" in a net's wiring) are not among the
# path shapes that odb gives, and the decoder's getRect is out of Python's
# reach, so they are read from the DEF's NETS section itself
patches = {}
rect = re.compile(r"(?:\+ ROUTED|\+ FIXED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+"
                  r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
with open(patched_def) as handle:
    in_nets = False
    name = None
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("NETS "):
            in_nets = True
            continue
        if stripped == "END NETS":
            break
        if not in_nets:
            continue
        if stripped.startswith("- "):
            name = stripped.split()[1]
        if " RECT " in line:
            found = rect.search(line)
            if not found:
                fail(f"unparsed patch in the wiring of {name}: {stripped}")
            layer, x, y, x1, y1, x2, y2 = found.groups()
            x, y = int(x), int(y)
            patches.setdefault(name, []).append(
                (layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
say(f"{sum(len(v) for v in patches.values())} patches read on {len(patches)} nets")
layers = {layer.getName(): layer for layer in block.getTech().getLayers()}

# Nets released from an earlier round, whose held wires stood in the way of
# a net that could not be routed without violations, are routed again too
release_path = sys.argv[4] if len(sys.argv) > 4 else ""
released = set()
if release_path:
    released = {line.strip() for line in open(release_path) if line.strip()}
    say(f"{len(released)} nets released from holding ({release_path})")

# The shapes of a wire as (x1, y1, x2, y2, layer), a via as a point on
# each of its two layers
def wire_boxes(wire):
    result = []
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x, y = item.getViaXY()
                for layer in (via.getBottomLayer(), via.getTopLayer()):
                    if layer.getType() == "ROUTING":
                        result.append((x, y, x, y, layer.getName()))
            else:
                box = item.getBox()
                result.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), item.getTechLayer().getName()))
    return result


own_guides = {}

# Hold every routed signal net: its wire's shapes become special boxes
held = 0
boxes = 0
to_route = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is not None and net.getName() in released:
        # A released net that the stage's global routing did not route again
        # has no guide of its own: its old wire's shapes stand in for one
        own_guides[net.getName()] = wire_boxes(wire)
        odb.dbWire.destroy(wire)
        wire = None
    if wire is None:
        if net.getITermCount() + net.getBTermCount() >= 2:
            to_route.append(net.getName())
        continue
    swire = odb.dbSWire.create(net, "ROUTED")
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                if via is None:
                    fail(f"a via of {net.getName()} has no master")
                x, y = item.getViaXY()
                odb.dbSBox.create(swire, via, x, y, "NONE")
            else:
                box = item.getBox()
                odb.dbSBox.create(swire, item.getTechLayer(), box.xMin(), box.yMin(),
                                  box.xMax(), box.yMax(), "NONE")
            boxes += 1
    for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
        odb.dbSBox.create(swire, layers[layer], x1, y1, x2, y2, "NONE")
        boxes += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
say(f"{held} routed nets held as special wiring ({boxes} shapes), {len(to_route)} nets to route")
if not to_route:
    fail("no net is left to route")
with open(os.path.join(reports, "eco_held_nets.txt"), "w") as out:
    out.write("\n".join(to_route) + "\n")

# Route the rest: the flow's layer adjustments and layers, then the detailed
# router with the flow's arguments on this platform
threads = env.get("NUM_CORES", "4")
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"source {env['FASTROUTE_TCL']}")
design.evalTclString(f"source {os.path.join(os.path.dirname(os.path.abspath(__file__)), 'grt_layers.tcl')}")
# The global router here counts none of the held wires against its
# capacity (its resources equal the empty block's), so its guides led
# the detailed router through full tracks. The guides come instead from the
# stage's own incremental global routing, which saw every net's route.
guides = sys.argv[3] if len(sys.argv) > 3 else ""
if guides:
    if not os.path.exists(guides):
        fail(f"{guides} is missing")
    # The stage's global routes saw its own estimate of every net, not the
    # held wires, so each guide of a net to route is widened by
    # SVE_ECO_GUIDE_GROW gcells on every side and repeated on the routing
    # layers next to its own, which lets the router step round full tracks
    grow = int(env.get("SVE_ECO_GUIDE_GROW", "2"))
    wanted = set(to_route)
    routing = [layer.getName() for layer in block.getTech().getLayers()
               if layer.getType() == "ROUTING"]
    low = routing.index(env["MIN_ROUTING_LAYER"])
    high = routing.index(env["MAX_ROUTING_LAYER"])
    die = block.getDieArea()
    grown_path = os.path.join(reports, "eco_held_grown.guide")
    kept = 0
    written = set()
    gcell_size = 0
    with open(guides) as source, open(grown_path, "w") as out:
        lines = iter(source)
        for line in lines:
            name = line.strip()
            if not name:
                continue
            if next(lines).strip() != "(":
                fail(f"unparsed guide file {guides} at net {name}")
            rects = []
            for item in lines:
                if item.strip() == ")":
                    break
                x1, y1, x2, y2, layer = item.split()
                rects.append((int(x1), int(y1), int(x2), int(y2), layer))
            for x1, y1, x2, y2, layer in rects:
                if layer != "M1" and not gcell_size:
                    gcell_size = min(x2 - x1, y2 - y1)
            if name not in wanted:
                continue
            kept += 1
            written.add(name)
            out.write(f"{name}\n(\n")
            seen = set()
            for x1, y1, x2, y2, layer in rects:
                size = max(x2 - x1, y2 - y1) if layer == "M1" else min(x2 - x1, y2 - y1)
                pad = grow * size
                layers = [layer]
                if layer in routing and low <= routing.index(layer) <= high:
                    index = routing.index(layer)
                    layers = [routing[i] for i in (index - 1, index, index + 1) if low <= i <= high]
                    box = (max(die.xMin(), x1 - pad), max(die.yMin(), y1 - pad),
                           min(die.xMax(), x2 + pad), min(die.yMax(), y2 + pad))
                else:
                    box = (x1, y1, x2, y2)
                for name_layer in layers:
                    key = box + (name_layer,)
                    if key not in seen:
                        seen.add(key)
                        out.write(f"{box[0]} {box[1]} {box[2]} {box[3]} {name_layer}\n")
                if layer not in layers:
                    out.write(f"{x1} {y1} {x2} {y2} {layer}\n")
            out.write(")\n")
        # Released nets without a guide of their own: their old wire's
        # shapes, widened to the gcells around them and repeated on the
        # layers next to theirs, as above
        gcell = int(env.get("SVE_ECO_GCELL", "0")) or gcell_size
        for name in sorted(wanted - written):
            if name not in own_guides:
                continue
            kept += 1
            out.write(f"{name}\n(\n")
            seen = set()
            for x1, y1, x2, y2, layer in own_guides[name]:
                pad = (grow + 1) * gcell
                box = (max(die.xMin(), x1 - pad), max(die.yMin(), y1 - pad),
                       min(die.xMax(), x2 + pad), min(die.yMax(), y2 + pad))
                index = routing.index(layer)
                near = [routing[i] for i in (index - 1, index, index + 1) if low <= i <= high] or [layer]
                for name_layer in near:
                    key = box + (name_layer,)
                    if key not in seen:
                        seen.add(key)
                        out.write(f"{box[0]} {box[1]} {box[2]} {box[3]} {name_layer}\n")
            out.write(")\n")
            say(f"{name}: guides from its old wire")
    if kept != len(wanted):
        fail(f"{guides} has guides for {kept} of the {len(wanted)} nets to route")
    design.evalTclString(f"read_guides {grown_path}")
    say(f"guides of {kept} nets read from {guides}, widened by {grow} gcells")
else:
    design.evalTclString(
        f"global_route -congestion_iterations 30 -congestion_report_file {reports}/congestion_eco_held.rpt -verbose")
    say(f"global routing done at {time.time() - start:.0f} s")
# Passes 0 to 5 (the router runs up to and including -droute_end_iter):
# what they leave is a short against a held wire, which no later pass can
# move, and the round's release below hands its nets to the next round. On
# two tops built on the partition with the fixed outline, passes 4 and 5
# left the same shorts on M2 in the south row (65 on the first, 73 on the
# second), and pass 6 (the router's stubborn tiles) was killed out of
# memory on both, at 44.7 GB and at 24.6 GB resident (run record "sve_port
# and sve_top, the enables launched early and the hold ECO").
design.evalTclString(
    f"detailed_route -output_drc {reports}/eco_held_drc.rpt -drc_report_iter_step 1 -droute_end_iter 5 -verbose 1")
say(f"detailed routing done at {time.time() - start:.0f} s")

unrouted = [name for name in to_route if block.findNet(name).getWire() is None]
if unrouted:
    fail(f"{len(unrouted)} nets left without wires, first {unrouted[0]}")
drc = os.path.join(reports, "eco_held_drc.rpt")
if not os.path.exists(drc):
    fail(f"the router wrote no report {drc}")
violations = sum(1 for line in open(drc) if line.lstrip().startswith("violation type"))
if violations:
    # The signal nets in the violations, for the caller to release
    involved = set()
    for line in open(drc):
        if line.strip().startswith("srcs:"):
            for item in line.split()[1:]:
                if item.startswith("net:"):
                    name = item[4:]
                    net = block.findNet(name)
                    if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                        involved.add(name)
    # and the held signal nets with wires near each violation, since a
    # short against a supply or a pin names no net that could move
    units = block.getDbUnitsPerMicron()
    reach = int(float(env.get("SVE_ECO_RELEASE_REACH", "1.0")) * units)
    windows = []
    box_pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)")
    for line in open(drc):
        found = box_pattern.search(line)
        if found:
            x1, y1, x2, y2 = (int(round(float(v) * units)) for v in found.groups())
            windows.append((x1 - reach, y1 - reach, x2 + reach, y2 + reach))
    near = 0
    for net in block.getNets():
        if not net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getName() in involved:
            continue
        for swire in net.getSWires():
            if any(box.xMin() <= w[2] and box.xMax() >= w[0] and box.yMin() <= w[3] and box.yMax() >= w[1]
                   for box in swire.getWires() for w in windows):
                involved.add(net.getName())
                near += 1
                break
    say(f"{near} held nets within {reach / units:.1f} um of a violation")
    with open(os.path.join(reports, "eco_held_involved.txt"), "w") as out:
        out.write("\n".join(sorted(involved)) + "\n")
    fail(f"{violations} routing violations left ({drc}), {len(involved)} signal nets in them")
design.evalTclString(f"write_def {routed_def}")
say(f"{routed_def} written, {len(to_route)} nets routed, at {time.time() - start:.0f} s")
