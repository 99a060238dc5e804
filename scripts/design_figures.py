#!/usr/bin/env python3
"""Design figures of the two levels"""

import argparse
import json
import re
import sys
from pathlib import Path

import odb

SLVT_MAX_PCT = 28.0
START_UTILIZATION_PCT = 53.0
CHANNEL_MAX_UM = 12.0
IR_DROP_MAX_PCT = 2.0
IR_RAILS = ("VDD", "VSS")
IR_ROUNDING_PCT = 0.005
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
IR_PERCENT = re.compile(r"^Percentage drop\s*:\s*([-+0-9.eE]+)\s*%\s*$", re.MULTILINE)


def say(text):
    print(f"design_figures: {text}", flush=True)


def fail(text):
    print(f"design_figures: error: {text}", file=sys.stderr, flush=True)
    sys.exit(2)


def read_block(path):
    if not Path(path).is_file():
        fail(f"missing database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None or database.getChip() is None:
        fail(f"cannot read {path}")
    say(f"read {path}")
    return database.getChip().getBlock()


def area(inst, dbu):
    box = inst.getBBox()
    return box.getDX() * box.getDY() / dbu / dbu


def cell_figures(block):
    """Standard cells, SLVT cells, and the area that counts toward utilization."""
    dbu = block.getDbUnitsPerMicron()
    cells = slvt = 0
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            used += area(inst, dbu)
            continue
        if PHYSICAL.match(name):
            if TAP.match(name):
                used += area(inst, dbu)
            continue
        cells += 1
        slvt += name.endswith("_ASAP7_75t_SL")
        used += area(inst, dbu)
    if not cells:
        fail(f"{block.getName()} has no standard cells")
    core = block.getCoreArea()
    return cells, slvt, 100.0 * used * dbu * dbu / (core.dx() * core.dy())


def ir_drops(folder):
    """Worst static drop of each rail, in percent of the supply, from the run's own IR reports."""
    drops = {}
    for rail in IR_RAILS:
        log = Path(folder) / "ir" / f"{rail}.log"
        if not log.is_file():
            fail(f"no IR report of {rail} at {log}; run signoff's ir check on the level first")
        found = IR_PERCENT.findall(log.read_text())
        if not found:
            fail(f"{log} holds no 'Percentage drop' line, so the IR drop of {rail} is unknown")
        if len(found) > 1:
            fail(f"{log} holds {len(found)} 'Percentage drop' lines where one is expected")
        drops[rail] = float(found[0])
        say(f"read {log}: {rail} drops {drops[rail]:g}%")

    # The worst rail must match the figure that signoff recorded for the run
    report = Path(folder) / "report.json"
    if not report.is_file():
        fail(f"no signoff report at {report}; run signoff on the level first")
    try:
        recorded = float(json.loads(report.read_text())["figures"]["ir_drop_pct"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report} holds no IR drop figure (figures.ir_drop_pct): {error}")
    worst = max(drops.values())
    if abs(worst - recorded) > IR_ROUNDING_PCT + 1e-9:
        fail(f"the IR reports in {Path(folder) / 'ir'} give {worst:g}% at worst, but {report} records "
             f"{recorded:g}%, so they come from different runs")
    return drops


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--port-odb", required=True, help="final database of sve_port")
parser.add_argument("--top-odb", required=True, help="final database of sve_top")
parser.add_argument("--port-signoff", required=True, help="signoff's output folder of sve_port")
parser.add_argument("--top-signoff", required=True, help="signoff's output folder of sve_top")
parser.add_argument("--report", required=True, help="text file that receives the figures")
args = parser.parse_args()
lines, misses = [], []


def figure(text, ok=True):
    lines.append(text + ("" if ok else ", MISS"))
    say(lines[-1])
    if not ok:
        misses.append(text)


# Read the IR drop of each level
port_drops = ir_drops(args.port_signoff)
top_drops = ir_drops(args.top_signoff)

# Count cells and utilization at each level
port = read_block(args.port_odb)
top = read_block(args.top_odb)
partitions = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == port.getName()),
                    key=lambda inst: inst.getBBox().xMin())
if not partitions:
    fail(f"{top.getName()} holds no instance of {port.getName()}")
port_cells, port_slvt, port_utilization = cell_figures(port)
top_cells, top_slvt, top_utilization = cell_figures(top)
block_cells = len(partitions) * port_cells + top_cells
block_slvt = len(partitions) * port_slvt + top_slvt

# Hold the SLVT share to its bar
for level, cells, slvt in ((port.getName(), port_cells, port_slvt), (top.getName(), top_cells, top_slvt),
                           (f"block with {len(partitions)} partitions", block_cells, block_slvt)):
    share = 100.0 * slvt / cells
    figure(f"SLVT share of {level}: {share:.1f}% of {cells} cells (at most {SLVT_MAX_PCT:g}%)", share <= SLVT_MAX_PCT)

# Compare utilization with the start
figure(f"utilization of {port.getName()}: {port_utilization:.1f}%, "
       f"{port_utilization - START_UTILIZATION_PCT:+.1f} points from the {START_UTILIZATION_PCT:g}% start")
figure(f"utilization of {top.getName()}: {top_utilization:.1f}%, partitions counted as macros")

# Measure the channels between neighbouring partitions
dbu = top.getDbUnitsPerMicron()
for left, right in zip(partitions, partitions[1:]):
    width = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
    names = [inst.getName().replace("\\", "") for inst in (left, right)]
    figure(f"channel {names[0]} to {names[1]}: {width:.2f} um (at most {CHANNEL_MAX_UM:g} um)",
           width <= CHANNEL_MAX_UM)

# Add the two levels' IR drop per rail
for rail in IR_RAILS:
    total = port_drops[rail] + top_drops[rail]
    figure(f"IR drop of {rail}: {port_drops[rail]:.2f}% in {port.getName()} + {top_drops[rail]:.2f}% in "
           f"{top.getName()} = {total:.2f}% (at most {IR_DROP_MAX_PCT:g}%)", total <= IR_DROP_MAX_PCT)

# Write the report
Path(args.report).parent.mkdir(parents=True, exist_ok=True)
Path(args.report).write_text("\n".join(lines) + "\n")
say(f"report in {args.report}")
if misses:
    print(f"design_figures: FAIL {len(misses)} figures miss their bar", file=sys.stderr, flush=True)
    sys.exit(1)
say("pass")
