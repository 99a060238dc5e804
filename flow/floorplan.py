#!/usr/bin/env python3
"""Floorplan generator for sve_port and sve_top"""

import math
import os
import re
import sys
from pathlib import Path

import odb

# Kit grid, in um
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MANUFACTURING_GRID = 0.001
VERTICAL_TRACK = (0.012, 0.048)  # M5 offset and pitch, for pins on the north and south edges
HORIZONTAL_TRACK = (0.016, 0.064)  # M6, for pins on the west and east edges
M4_PITCH = 0.048
PIN_SIZE = {"M5": (0.024, 0.168), "M6": (0.168, 0.032)}

# Partition
# The outline is fixed at RTL freeze: 113.616 x 192.240 um, 21,842 um2, which
# the synthesized area filled to 53% at the freeze. The generator once sized
# the core from the synthesized area at 53% and snapped its height up a row
# pair, to 192.780 um, over the outline's area (run record "sve_port, rebuilt
# on the mended RTL"); it now lays out the fixed outline and fails if the
# synthesized area would start above PORT_MAX_UTILIZATION in it.
PORT_DIE = (113.616, 192.240)
PORT_MAX_UTILIZATION = 0.55
PORT_MARGIN = 1.08
MACRO_HALO = 1.0
HOLD_ROOM = 5.0
HOLD_ROOM_DENSITY = 50
PIN_CLEARANCE = 2.0

# Macro columns, south to north, found by instance name
WEST_COLUMN = ["profile", "bucket", "delay_extremes", "delay_sum"]
EAST_COLUMN = ["green", "yellow", "sequence", "threshold"]
MACRO_ROLES = {
    "profile": r"profile",
    "bucket": r"bucket",
    "green": r"green",
    "yellow": r"yellow",
    "delay_extremes": r"extreme|ftd_min|min_max|minmax",
    "delay_sum": r"delay_sum|ftd_sum|sum",
    "sequence": r"sequence|seq|loss",
    "threshold": r"threshold",
}

# North edge, west to east, with core_clk at the middle of the edge
PORT_NORTH_ORDER = [
    "cfg_valid", "cfg_write", "cfg_table", "cfg_index", "cfg_wdata", "cfg_ack", "cfg_rdata",
    "scan_in", "scan_en", "test_mode", "core_rst_n",
    "core_clk",
    "scan_out", "win_start", "win_number", "win_done",
    "rpt_credit", "rpt_valid", "rpt_data",
]

# Top
TOP_PORTS = 8
TOP_CHANNEL = 8.0
TOP_SOUTH_STRIP = 8.0
TOP_NORTH_STRIP = 20.0
# The west column holds its fence (flow/scripts/top_fence.tcl), about 5 um
# wide, behind a 2 um strip for the ring pins' buffers and in front of 3 um
# for the buffers that the repair and the tree put on its nets.
TOP_WEST_COLUMN = 10.0
TOP_EAST_STRIP = 4.0
TOP_MARGIN = 2.16
# The outline is fixed at RTL freeze, so the width that the row leaves goes
# to the east strip and the height above the north strip to the north strip
TOP_DIE_WIDTH = 1005.264
TOP_DIE_HEIGHT = 225.180


def say(text):
    print(f"floorplan: {text}", flush=True)


def fail(text):
    print(f"floorplan: error: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def snap(value, step, mode="nearest"):
    units = value / step
    if mode == "up":
        units = math.ceil(units - 1e-9)
    elif mode == "down":
        units = math.floor(units + 1e-9)
    else:
        units = round(units)
    return round(units * step, 6)


def bus_key(name):
    match = re.match(r"^(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        if odb.read_db(self.db, str(path)) is None:
            fail(f"cannot read {path}")
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()

    def um(self, value):
        return value / self.dbu

    def ports(self):
        return sorted((bterm.getName() for bterm in self.block.getBTerms()
                       if bterm.getSigType() not in ("POWER", "GROUND")), key=bus_key)

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def cell_area(self):
        return sum(self.um(inst.getMaster().getWidth()) * self.um(inst.getMaster().getHeight())
                   for inst in self.block.getInsts() if not inst.getMaster().isBlock())

    def pin_side(self, master):
        """Edge of the master that carries its signal pins, in R0."""
        width = master.getWidth()
        height = master.getHeight()
        sides = set()
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    distances = {"west": box.xMin(), "east": width - box.xMax(),
                                 "south": box.yMin(), "north": height - box.yMax()}
                    sides.add(min(distances, key=distances.get))
        if len(sides) != 1:
            fail(f"{master.getName()}: signal pins on {sorted(sides) or 'no'} edges, expected one")
        return sides.pop()


def group_of(port, order):
    base = bus_key(port)[0]
    if base in order:
        return order.index(base)
    fail(f"port {port} has no place in the pin order")


def edge_slots(count, low, high, middle=None, anchor_index=None, minimum_tracks=2, track=VERTICAL_TRACK):
    """Track positions for count pins between low and high, pin anchor_index at middle."""
    offset, pitch = track
    if middle is None:
        span = high - low
        step = max(minimum_tracks, math.floor(span / (count + 1) / pitch)) * pitch
        start = low + (span - step * (count - 1)) / 2
        first = snap(start - offset, pitch) + offset
        slots = [round(first + index * step, 6) for index in range(count)]
    else:
        before = anchor_index
        after = count - anchor_index - 1
        room = min(middle - low, high - middle)
        step = max(minimum_tracks, math.floor(room / (max(before, after) + 1) / pitch)) * pitch
        centre = snap(middle - offset, pitch) + offset
        slots = [round(centre + (index - anchor_index) * step, 6) for index in range(count)]
    if slots[0] < low - 1e-6 or slots[-1] > high + 1e-6:
        fail(f"{count} pins do not fit between {low:.3f} and {high:.3f} um")
    return slots


def pin_commands(pins, layer):
    width, height = PIN_SIZE[layer]
    lines = []
    for name, x, y in pins:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-pin_size {{{width} {height}}} -force_to_die_boundary")
    return lines


def find_roles(macros):
    found = {}
    for inst in macros:
        name = inst.getName().lower()
        roles = [role for role, pattern in MACRO_ROLES.items() if re.search(pattern, name)]
        # A delay-sum name may also match the extremes or sequence patterns; the most specific wins
        if len(roles) > 1:
            exact = [role for role in roles if role in name]
            roles = exact if len(exact) == 1 else roles
        if len(roles) != 1:
            fail(f"macro {inst.getName()} matches roles {roles or 'none'}")
        if roles[0] in found:
            fail(f"macros {found[roles[0]].getName()} and {inst.getName()} both match {roles[0]}")
        found[roles[0]] = inst
    missing = [role for role in MACRO_ROLES if role not in found]
    if missing:
        fail(f"no macro for {missing}")
    return found


def port_floorplan(design, out):
    macros = design.macros()
    roles = find_roles(macros)
    cells = design.cell_area()
    macro_area = sum(design.um(m.getMaster().getWidth()) * design.um(m.getMaster().getHeight()) for m in macros)
    say(f"{len(macros)} macros, {macro_area:.1f} um2; standard cells {cells:.1f} um2")

    # Lay out the fixed outline
    die_width, die_height = PORT_DIE
    core = (PORT_MARGIN, PORT_MARGIN, die_width - PORT_MARGIN, die_height - PORT_MARGIN)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    for value, step, what in ((die_width, 0.432, "width"), (die_height, 2 * ROW_HEIGHT, "height")):
        if abs(snap(value, step) - value) > MANUFACTURING_GRID / 2:
            fail(f"the die {what} of {value:.3f} um is off its grid of {step:.3f} um")

    # Make room for the taller of the two macro columns
    column_height = {side: sum(design.um(roles[role].getMaster().getHeight()) for role in column)
                     for side, column in (("west", WEST_COLUMN), ("east", EAST_COLUMN))}
    needed = max(column_height.values()) + 3 * (2 * MACRO_HALO + 2 * ROW_HEIGHT)
    if core_height < needed:
        fail(f"the macro columns need a core {needed:.2f} um high, the outline gives {core_height:.2f} um")
    utilization = (cells + macro_area) / (core_width * core_height)
    if utilization > PORT_MAX_UTILIZATION:
        fail(f"the synthesized area would start at {utilization:.1%} of the core, over {PORT_MAX_UTILIZATION:.0%}")
    say(f"die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um")
    say(f"starting utilization {(cells + macro_area) / (core_width * core_height):.1%}")

    # Stack each column flush with its core edge, pins facing inward
    placements = []
    blockages = []
    column_edges = {}
    for side, column in (("west", WEST_COLUMN), ("east", EAST_COLUMN)):
        heights = [design.um(roles[role].getMaster().getHeight()) for role in column]
        gap = (core_height - sum(heights)) / (len(column) - 1)
        y = core[1]
        inner = []
        for role, height in zip(column, heights):
            inst = roles[role]
            master = inst.getMaster()
            width = design.um(master.getWidth())
            pins = design.pin_side(master)
            if pins not in ("west", "east"):
                fail(f"{master.getName()}: pins on the {pins} edge cannot face inward from a column")
            want = "east" if side == "west" else "west"
            orientation = "R0" if pins == want else "MY"
            if side == "west":
                x = snap(core[0], SITE_WIDTH, "up")
                face = x + width
            else:
                x = snap(core[2] - width, SITE_WIDTH, "down")
                face = x
            # place_macro puts the M4 pins on track, so keep y on the M4 pitch
            y_row = snap(y, M4_PITCH, "up")
            if y_row + height > core[3]:
                y_row = snap(core[3] - height, M4_PITCH, "down")
            placements.append((inst.getName(), role, x, y_row, orientation))
            if side == "west":
                blockages.append((face + MACRO_HALO, y_row, face + MACRO_HALO + HOLD_ROOM, y_row + height))
                inner.append(face)
            else:
                blockages.append((face - MACRO_HALO - HOLD_ROOM, y_row, face - MACRO_HALO, y_row + height))
                inner.append(face)
            y += height + gap
        column_edges[side] = inner

    # Pins: descriptors south, all others north, core_clk at the middle
    ports = design.ports()
    south = [p for p in ports if p.startswith("desc_")]
    north = sorted((p for p in ports if not p.startswith("desc_")),
                   key=lambda p: (group_of(p, PORT_NORTH_ORDER), bus_key(p)[1]))
    south.sort(key=lambda p: (0 if p.startswith("desc_valid") else 1 if p.startswith("desc_data") else 2, bus_key(p)[1]))
    low = max(column_edges["west"]) + MACRO_HALO + PIN_CLEARANCE
    high = min(column_edges["east"]) - MACRO_HALO - PIN_CLEARANCE
    if "core_clk" not in north:
        fail("no core_clk port")
    north_x = edge_slots(len(north), low, high, die_width / 2, north.index("core_clk"))
    south_x = edge_slots(len(south), low, high)
    pins = [(name, x, die_height) for name, x in zip(north, north_x)]
    pins += [(name, x, 0.0) for name, x in zip(south, south_x)]
    say(f"{len(north)} pins north, {len(south)} south; core_clk at x = {north_x[north.index('core_clk')]:.3f} um")

    write_outputs(out, "sve_port", (0, 0, die_width, die_height), core, placements, blockages, pins, {"M5": pins})
    summary = (f"die {die_width:.2f} x {die_height:.2f} um, "
               f"utilization {(cells + macro_area) / (core_width * core_height):.1%} "
               f"({cells:.0f} um2 cells, {macro_area:.0f} um2 macros)")
    (out / "summary.txt").write_text(summary + "\n")


def top_floorplan(design, out):
    macros = design.macros()
    partitions = []
    for inst in macros:
        if inst.getMaster().getName() != "sve_port":
            fail(f"unexpected block {inst.getName()} ({inst.getMaster().getName()}) at the top")
        numbers = re.findall(r"\d+", inst.getName())
        if not numbers:
            fail(f"partition {inst.getName()} carries no port number")
        partitions.append((int(numbers[-1]), inst))
    partitions.sort(key=lambda item: item[0])
    if [number for number, _ in partitions] != list(range(TOP_PORTS)):
        fail(f"partitions numbered {[n for n, _ in partitions]}, expected 0 to {TOP_PORTS - 1}")
    master = partitions[0][1].getMaster()
    width = design.um(master.getWidth())
    height = design.um(master.getHeight())
    cells = design.cell_area()

    # Lay the partitions in one row, port 0 at the west end
    core = (TOP_MARGIN, TOP_MARGIN)
    row_x = snap(core[0] + TOP_WEST_COLUMN, 0.432, "up")
    row_y = snap(core[1] + TOP_SOUTH_STRIP, 2 * ROW_HEIGHT, "up")
    pitch_x = snap(width + TOP_CHANNEL, 0.432, "up")
    row_end = row_x + TOP_PORTS * pitch_x - TOP_CHANNEL
    die_width = TOP_DIE_WIDTH
    east_strip = die_width - TOP_MARGIN - row_end
    if east_strip < TOP_EAST_STRIP:
        fail(f"the row ends {TOP_EAST_STRIP - east_strip:.3f} um too far east for the locked die width of {die_width:.3f} um")
    die_height = TOP_DIE_HEIGHT
    north_strip = die_height - TOP_MARGIN - row_y - height
    if north_strip < TOP_NORTH_STRIP:
        fail(f"the row ends {TOP_NORTH_STRIP - north_strip:.3f} um too far north for the locked die height of {die_height:.3f} um")
    core = (TOP_MARGIN, TOP_MARGIN, die_width - TOP_MARGIN, die_height - TOP_MARGIN)
    placements = [(inst.getName(), f"port {number}", round(row_x + number * pitch_x, 3), row_y, "R0")
                  for number, inst in partitions]
    free = (core[2] - core[0]) * (core[3] - core[1]) - TOP_PORTS * width * height
    say(f"die {die_width:.3f} x {die_height:.3f} um; partitions {width:.3f} x {height:.3f} um at a pitch of {pitch_x:.3f} um")
    say(f"west column {row_x - core[0]:.3f} um, east strip {east_strip:.3f} um, north strip {north_strip:.3f} um")
    say(f"top cells {cells:.1f} um2 in {free:.1f} um2 outside the partitions ({cells / free:.1%})")

    # Descriptor pins beneath their partitions
    ports = design.ports()
    pins = []
    for number, inst in partitions:
        x0 = row_x + number * pitch_x
        own = [p for p in ports if p.startswith("desc_") and owner_of(p) == number]
        own.sort(key=lambda p: (0 if p.startswith("desc_valid") else 1 if p.startswith("desc_data") else 2, bus_key(p)[1]))
        for name, x in zip(own, edge_slots(len(own), x0 + 2, x0 + width - 2)):
            pins.append((name, x, 0.0))

    # Report stream, clock and reset at the middle of the north edge
    data = sorted((p for p in ports if p.startswith("rpt_data")), key=bus_key)
    half = len(data) // 2
    north = data[:half] + ["rpt_valid", "rpt_ready", "core_clk", "core_rst_n"] + data[half:]
    for name, x in zip(north, edge_slots(len(north), core[0] + 40, core[2] - 40, die_width / 2, north.index("core_clk"))):
        pins.append((name, x, die_height))

    # Chain ends of partition p on the north edge above the partition's own
    # chain pins, so that a chain never crosses the die
    taken = [x for _, x, _ in pins]
    offset, pitch = VERTICAL_TRACK
    for number, inst in partitions:
        x0 = row_x + number * pitch_x
        for name, own in ((f"scan_in[{number}]", "scan_in[0]"), (f"scan_out[{number}]", "scan_out[3]")):
            mterm = inst.getMaster().findMTerm(own)
            if mterm is None:
                fail(f"the partition has no {own} pin")
            box = mterm.getBBox()
            x = snap(x0 + design.um((box.xMin() + box.xMax()) // 2) - offset, pitch) + offset
            while any(abs(x - other) < 1.0 for other in taken):
                x = round(x + 10 * pitch, 6)
            taken.append(x)
            pins.append((name, x, die_height))

    # Ring and the ring-domain chain on the west edge, test controls on the east edge
    west = sorted((p for p in ports if p.startswith("ring_") or p in ("scan_in[8]", "scan_out[8]")),
                  key=lambda p: (bus_key(p)[0], bus_key(p)[1]))
    east = sorted((p for p in ports if p in ("scan_en", "test_mode")), key=lambda p: bus_key(p))
    side = []
    for name, y in zip(west, edge_slots(len(west), core[1] + 10, core[3] - 10, track=HORIZONTAL_TRACK)):
        side.append((name, 0.0, y))
    for name, y in zip(east, edge_slots(len(east), core[1] + 10, core[3] - 10, track=HORIZONTAL_TRACK)):
        side.append((name, die_width, y))
    placed = {name for name, _, _ in pins + side}
    left = [p for p in ports if p not in placed]
    if left:
        fail(f"ports without an edge: {left}")

    write_outputs(out, "sve_top", (0, 0, die_width, die_height), core, placements, [], pins + side,
                  {"M5": pins, "M6": side})
    (out / "summary.txt").write_text(
        f"die {die_width:.2f} x {die_height:.2f} um, top cells {cells:.0f} um2 ({cells / free:.1%} of the area outside the partitions)\n")


def owner_of(port):
    base, bit = bus_key(port)
    if bit < 0:
        fail(f"descriptor port {port} is not a bus")
    return bit // 128 if base == "desc_data" else bit


def write_outputs(out, design_name, die, core, placements, blockages, pins, layers):
    out.mkdir(parents=True, exist_ok=True)

    (out / "floorplan.mk").write_text(
        f"# {design_name} floorplan outline\n"
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")

    lines = [f"# {design_name} macro placement", ""]
    for name, role, x, y, orientation in placements:
        lines.append(f"# {role}")
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")
    if blockages:
        lines += ["", "# Keep room for hold buffers in front of the macro pins"]
        for x1, y1, x2, y2 in blockages:
            lines.append(f"create_blockage -region {{{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}}} -max_density {HOLD_ROOM_DENSITY}")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    lines = [f"# {design_name} pin placement", ""]
    for layer, group in layers.items():
        lines += pin_commands(group, layer)
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")
    say(f"wrote {out}/floorplan.mk, macros.tcl and pins.tcl")


def main():
    level = os.environ.get("SVE_LEVEL")
    results = os.environ.get("RESULTS_DIR")
    work = os.environ.get("WORK_HOME")
    if level not in ("port", "top") or not results or not work:
        fail("run through the flow: SVE_LEVEL (port or top), RESULTS_DIR and WORK_HOME must be set")
    source = Path(results) / "1_synth.odb"
    if not source.is_file():
        fail(f"no synthesized database at {source}")
    say(f"reading {source}")
    design = Design(source)
    out = Path(work) / "floorplan"
    if level == "port":
        port_floorplan(design, out)
    else:
        top_floorplan(design, out)


main()
