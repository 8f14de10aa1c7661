"""Deliberate test bug: moves one south APB pin 0.48 um east of its north twin."""

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
bterm = block.findBTerm("s_apb_paddr[3]")
if bterm is None:
    sys.exit("move_twin_pin: no port s_apb_paddr[3]")
step = int(round(0.48 * block.getDbUnitsPerMicron()))
for pin in bterm.getBPins():
    for box in pin.getBoxes():
        layer = box.getTechLayer()
        moved = (box.xMin() + step, box.yMin(), box.xMax() + step, box.yMax())
        odb.dbBox.destroy(box)
        odb.dbBox.create(pin, layer, *moved)
odb.write_db(db, target)
print("move_twin_pin: s_apb_paddr[3] moved 0.48 um east")
