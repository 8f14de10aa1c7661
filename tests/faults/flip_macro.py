"""Deliberate test bug: turns one symbol-buffer macro to R180, so its pins face away from the channel."""

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
flipped = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_2048x39" and "u_sb1" in inst.getName()]
if len(flipped) != 1:
    sys.exit(f"flip_macro: expected one u_sb1 macro, found {len(flipped)}")
inst = flipped[0]
box = inst.getBBox()
inst.setPlacementStatus("PLACED")
inst.setOrient("R180")
inst.setLocation(box.xMin(), box.yMin())
odb.write_db(db, target)
print(f"flip_macro: {inst.getName()} now R180")
