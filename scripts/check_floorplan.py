#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import re
import sys
from pathlib import Path

import odb

# Targets by level
TARGETS = {
    "port": {"top_layer": "M6", "supply_pin_layer": "M6", "utilization": (50.0, 56.0),
             "halo_um": 1.0, "room_um": 5.0, "room_density": 0.70},
    "top": {"top_layer": "M7", "max_channel_um": 12.0, "partitions": 8},
}
SETTING = re.compile(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$")


class Check:
    def __init__(self):
        self.misses = 0

    def item(self, ok, text):
        print(f"check_floorplan: {'pass' if ok else 'MISS'}  {text}", flush=True)
        if not ok:
            self.misses += 1


def fail(text):
    print(f"check_floorplan: error: {text}", file=sys.stderr, flush=True)
    sys.exit(2)


def read_settings(path):
    settings = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the flow settings: {error}")
    for line in lines:
        match = SETTING.match(line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_block(path):
    if not Path(path).is_file():
        fail(f"no database at {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None or db.getChip() is None:
        fail(f"cannot read {path}")
    return db.getChip().getBlock()


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    if not match:
        fail(f"'{name}' is not a metal layer")
    return int(match.group(1))


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL") or \
        re.match(r"^(TAPCELL|FILLER|DECAP)", master.getName()) is not None


def is_buffer(inst):
    return re.match(r"^(BUF|HB|INV|CKINV)", inst.getMaster().getName()) is not None


def area_um2(block, box):
    dbu = block.getDbUnitsPerMicron()
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(0, width) * max(0, height)


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def pin_edge(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    distances = {"south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
                 "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax()}
    return min(distances, key=distances.get), box


def macro_pin_box(inst):
    """Bounding box of the placed macro's signal pins."""
    boxes = [box_tuple(box) for iterm in inst.getITerms()
             if iterm.getSigType() not in ("POWER", "GROUND")
             for box in [iterm.getBBox()]]
    if not boxes:
        fail(f"macro {inst.getName()} has no signal pins")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def check_utilization(check, block, target, floorplan):
    core = block.getCoreArea()
    cells = sum(area_um2(block, inst.getBBox()) for inst in floorplan.getInsts()
                if not is_physical(inst.getMaster()))
    start = 100.0 * cells / area_um2(floorplan, floorplan.getCoreArea())
    low, high = target["utilization"]
    check.item(low <= start <= high, f"starting utilization {start:.1f}% (target {low:.0f} to {high:.0f}%)")
    placed = sum(area_um2(block, inst.getBBox()) for inst in block.getInsts()
                 if not re.match(r"^(FILLER|DECAP)", inst.getMaster().getName()))
    print(f"check_floorplan: note  placed utilization {100.0 * placed / area_um2(block, core):.1f}% with taps")


def check_macros(check, block, target):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    middle = (core.xMin() + core.xMax()) / 2
    halo = round(target["halo_um"] * dbu)
    room = round(target["room_um"] * dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check.item(len(macros) == 8, f"{len(macros)} macros (8 expected)")
    cells = [(inst, box_tuple(inst.getBBox())) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())]
    rows = [box_tuple(row.getBBox()) for row in block.getRows()]
    for inst in sorted(macros, key=lambda m: m.getName()):
        name = inst.getName()
        box = box_tuple(inst.getBBox())
        west = (box[0] + box[2]) / 2 < middle
        pins = macro_pin_box(inst)

        # Column along the west or east core edge, pins facing inward
        gap = box[0] - core.xMin() if west else core.xMax() - box[2]
        check.item(0 <= gap <= dbu, f"{name} stands on the {'west' if west else 'east'} core edge ({gap / dbu:.2f} um off)")
        facing = pins[0] >= box[2] - dbu if west else pins[2] <= box[0] + dbu
        check.item(facing, f"{name} ({inst.getOrient()}) has its pins facing inward")

        # Keep-out: no rows and no cells within the halo
        ring = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        rows_in = sum(1 for row in rows if overlap(row, ring) > 0)
        cells_in = sum(1 for _, cell in cells if overlap(cell, ring) > 0)
        check.item(rows_in == 0 and cells_in == 0,
                   f"{name} keeps {target['halo_um']} um clear ({rows_in} rows, {cells_in} cells inside)")

        # Room for hold buffers in front of the pins
        front = (box[2] + halo, box[1], box[2] + halo + room, box[3]) if west else \
            (box[0] - halo - room, box[1], box[0] - halo, box[3])
        used = sum(overlap(cell, front) for _, cell in cells) / overlap(front, front)
        check.item(used <= target["room_density"],
                   f"{name} pin side {used:.0%} full over {target['room_um']} um (at most {target['room_density']:.0%})")


def check_port_pins(check, block, target):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    top = layer_number(target["top_layer"])
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge, box = pin_edge(block, bterm)
        want = "south" if name.startswith("desc_") else "north"
        if edge != want:
            wrong.append(f"{name} on {edge}")
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                if layer_number(pin_box.getTechLayer().getName()) > top:
                    wrong.append(f"{name} on {pin_box.getTechLayer().getName()}")
    check.item(not wrong, f"descriptor pins south, all others north, at or below {target['top_layer']}"
               + (f": {wrong[:6]}" if wrong else ""))
    clock = block.findBTerm("core_clk")
    if clock is None:
        fail("no core_clk port")
    box = clock.getBBox()
    offset = abs((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2) / dbu
    check.item(offset <= 0.5, f"core_clk {offset:.2f} um from the middle of the north edge")


def check_layers(check, block, settings, target):
    top = settings.get("MAX_ROUTING_LAYER")
    check.item(top == target["top_layer"], f"MAX_ROUTING_LAYER {top} (target {target['top_layer']})")
    if "supply_pin_layer" in target:
        layers = set()
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                for bterm in net.getBTerms():
                    for bpin in bterm.getBPins():
                        layers.update(box.getTechLayer().getName() for box in bpin.getBoxes())
        check.item(layers == {target["supply_pin_layer"]},
                   f"supply pins on {sorted(layers) or 'no layer'} (target {target['supply_pin_layer']})")


def loads_through_buffers(net, seen):
    """Sink pins behind a net, looking through buffers and inverters."""
    sinks = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            output = inst.getFirstOutput()
            if output is not None and output.getNet() is not None and inst.getId() not in seen:
                seen.add(inst.getId())
                sinks += loads_through_buffers(output.getNet(), seen)
        else:
            sinks.append(iterm)
    return sinks


def ports_through_buffers(net, seen):
    ports = [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and is_buffer(inst) and inst.getId() not in seen:
            seen.add(inst.getId())
            output = inst.getFirstOutput()
            if output is not None and output.getNet() is not None:
                ports += ports_through_buffers(output.getNet(), seen)
    return ports


def check_scan(check, block, settings):
    flops = []
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential() or master.getName().startswith("ICG"):
            continue
        (flops if master.getName().startswith("SDF") else plain).append(inst)
    check.item(flops and not plain, f"{len(flops)} scan flops, {len(plain)} flops without scan"
               + (f": {[i.getName() for i in plain[:5]]}" if plain else ""))

    enable = block.findBTerm("scan_en")
    if enable is None or enable.getNet() is None:
        fail("no scan_en port")
    enabled = {iterm.getInst().getId() for iterm in loads_through_buffers(enable.getNet(), set())
               if iterm.getMTerm().getName() == "SE"}
    loose = [inst.getName() for inst in flops if inst.getId() not in enabled]
    check.item(not loose, f"scan_en reaches the SE pin of every scan flop ({len(loose)} do not)")

    chains = int(settings.get("SVE_SCAN_CHAINS", "0") or 0)
    if chains == 0:
        print("check_floorplan: note  scan chains are not stitched at this level", flush=True)
        return
    partitions = {int(re.findall(r"\d+", inst.getName())[-1]): inst for inst in block.getInsts()
                  if inst.getMaster().getName() == "sve_port"}
    visited = set()
    for chain in range(chains):
        start = block.findBTerm(f"scan_in[{chain}]")
        if start is None or start.getNet() is None:
            check.item(False, f"chain {chain}: no scan_in[{chain}] port")
            continue
        net = start.getNet()
        source = f"scan_in[{chain}]"

        # At the top, a chain passes through its partition's four chains first
        if chain in partitions:
            entry = partitions[chain].findITerm("scan_in[0]")
            reached = {(iterm.getInst().getId(), iterm.getMTerm().getName())
                       for iterm in loads_through_buffers(net, set())}
            check.item((entry.getInst().getId(), "scan_in[0]") in reached,
                       f"chain {chain}: scan_in[{chain}] reaches {partitions[chain].getName()} scan_in[0]")
            net = partitions[chain].findITerm("scan_out[3]").getNet()
            source = f"{partitions[chain].getName()} scan_out[3]"
        length = 0
        end = None
        while net is not None:
            if f"scan_out[{chain}]" in ports_through_buffers(net, set()):
                end = f"scan_out[{chain}]"
                break
            inputs = [iterm for iterm in loads_through_buffers(net, set()) if iterm.getMTerm().getName() == "SI"]
            if len(inputs) != 1 or inputs[0].getInst().getId() in visited:
                break
            flop = inputs[0].getInst()
            visited.add(flop.getId())
            length += 1
            output = flop.findITerm("QN")
            net = output.getNet() if output is not None else None
        check.item(end is not None, f"chain {chain}: {source} to {end or 'a break'} through {length} flops")
    check.item(len(visited) == len(flops), f"chains hold {len(visited)} of {len(flops)} scan flops")


def check_top(check, block, target):
    dbu = block.getDbUnitsPerMicron()
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "sve_port"),
                        key=lambda inst: inst.getBBox().xMin())
    check.item(len(partitions) == target["partitions"], f"{len(partitions)} partitions in the row")
    numbers = [int(re.findall(r"\d+", inst.getName())[-1]) for inst in partitions]
    check.item(numbers == sorted(numbers), f"partitions west to east are ports {numbers}")
    rows = {inst.getBBox().yMin() for inst in partitions}
    check.item(len(rows) == 1, "partitions share one row")
    channels = [(b.getBBox().xMin() - a.getBBox().xMax()) / dbu for a, b in zip(partitions, partitions[1:])]
    widest = max(channels) if channels else 0.0
    check.item(widest <= target["max_channel_um"], f"widest channel {widest:.2f} um (at most {target['max_channel_um']})")

    die = block.getDieArea()
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge, _ = pin_edge(block, bterm)
        # The plan (Scan): the ends of chain p on the north edge above
        # partition p, those of chain 8 on the west edge beside the ring
        # ports, scan_en and test_mode on the east edge
        want = ("south" if name.startswith("desc_") else
                "west" if name.startswith("ring_") or name in ("scan_in[8]", "scan_out[8]") else
                "east" if name in ("scan_en", "test_mode") else "north")
        if edge != want:
            wrong.append(f"{name} on {edge}")
    check.item(not wrong, "pins on their edges" + (f": {wrong[:6]}" if wrong else ""))
    clock = block.findBTerm("core_clk")
    box = clock.getBBox()
    offset = abs((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2) / dbu
    check.item(offset <= 1.0, f"core_clk {offset:.2f} um from the middle of the north edge")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=TARGETS, required=True)
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--floorplan", help="floorplan database, for the starting utilization")
    parser.add_argument("--settings", required=True, help="the level's config.mk")
    args = parser.parse_args()
    target = TARGETS[args.level]
    check = Check()

    settings = read_settings(args.settings)
    print(f"check_floorplan: reading {args.placed}", flush=True)
    block = read_block(args.placed)

    if args.level == "port":
        if not args.floorplan:
            fail("the partition check needs --floorplan")
        check_utilization(check, block, target, read_block(args.floorplan))
        check_macros(check, block, target)
        check_port_pins(check, block, target)
    else:
        check_top(check, block, target)
    check_layers(check, block, settings, target)
    check_scan(check, block, settings)

    if check.misses:
        print(f"check_floorplan: FAIL, {check.misses} misses", flush=True)
        sys.exit(1)
    print("check_floorplan: PASS", flush=True)


main()
