#!/usr/bin/env python3
"""The net from a clock port to its first cells, in a placed database.

Prints the port's pin, each load of the port's net with its place and its
Manhattan distance from the pin, and the span of the clock's sinks, the
cells other than buffers on nets whose names hold the port's name. It reads
places only; slews are sign-off's.

    openroad -python -exit scripts/clock_port_net.py DB PORT

Exits with 1 when the database, the port or its net is missing, or when the
net has no load.
"""

import sys

from openroad import Design, Tech


def fail(text):
    print(f"clock_port_net: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: clock_port_net.py DB PORT")
    path, port = sys.argv[1], sys.argv[2]
    tech = Tech()  # kept: the design reads through it
    design = Design(tech)
    try:
        design.readDb(path)
    except Exception as error:  # the reader's own message says why
        fail(f"cannot read {path}: {error}")
    block = design.getBlock()
    if block is None:
        fail(f"{path} holds no block")
    dbu = block.getDbUnitsPerMicron()
    bterm = block.findBTerm(port)
    if bterm is None:
        fail(f"no port {port}")
    net = bterm.getNet()
    if net is None:
        fail(f"port {port} has no net")
    box = bterm.getBBox()
    px = (box.xMin() + box.xMax()) / 2 / dbu
    py = (box.yMin() + box.yMax()) / 2 / dbu
    print(f"port {port} at ({px:.2f}, {py:.2f}) um, net {net.getName()}")

    loads = [it for it in net.getITerms() if it.isInputSignal()]
    if not loads:
        fail(f"net {net.getName()} has no load")
    for it in sorted(loads, key=lambda it: it.getInst().getName()):
        inst = it.getInst()
        ibox = inst.getBBox()
        x = (ibox.xMin() + ibox.xMax()) / 2 / dbu
        y = (ibox.yMin() + ibox.yMax()) / 2 / dbu
        print(f"load {inst.getName()}/{it.getMTerm().getName()} {inst.getMaster().getName()} "
              f"at ({x:.2f}, {y:.2f}) um, {abs(x - px) + abs(y - py):.2f} um from the pin")

    xs, ys = [], []
    for other in block.getNets():
        if port not in other.getName():
            continue
        for it in other.getITerms():
            inst = it.getInst()
            if it.isInputSignal() and not inst.getMaster().getName().startswith("BUF"):
                x, y = inst.getLocation()
                xs.append(x / dbu)
                ys.append(y / dbu)
    if xs:
        print(f"sinks {len(xs)}, x {min(xs):.1f} to {max(xs):.1f} um, y {min(ys):.1f} to {max(ys):.1f} um")
    else:
        print("sinks 0")


main()
