"""Plant a fault for the top's floorplan check: scan_in[0] moved to the east edge.

Usage: openroad -python -exit flow/scripts/plant_pin_fault.py IN.odb OUT.odb
The plan (Scan) puts the ends of chain p on the north edge above partition p.
"""
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
die = block.getDieArea()
port = block.findBTerm("scan_in[0]")
if port is None:
    sys.exit("plant_pin_fault: the top has no scan_in[0]")
for pin in port.getBPins():
    for box in list(pin.getBoxes()):
        layer = box.getTechLayer()
        width = box.xMax() - box.xMin()
        depth = box.yMax() - box.yMin()
        odb.dbBox_destroy(box)
        middle = die.yMax() // 2
        odb.dbBox_create(pin, layer, die.xMax() - depth, middle, die.xMax(), middle + width)
odb.write_db(block.getDataBase(), sys.argv[2])
print(f"plant_pin_fault: scan_in[0] moved to the east edge in {sys.argv[2]}")
