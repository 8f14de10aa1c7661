"""Deliberate test bug: moves WB1 onto WB0, so two macros overlap."""

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
macros = {name: inst for inst in block.getInsts() for name in ("u_wb0", "u_wb1")
          if inst.getMaster().getName() == "fakeram7_2048x39" and name in inst.getName()}
if len(macros) != 2:
    sys.exit(f"overlap_macro: found {sorted(macros)} of u_wb0 and u_wb1")
anchor = macros["u_wb0"].getBBox()
moved = macros["u_wb1"]
moved.setPlacementStatus("PLACED")
moved.setLocation(anchor.xMin() + 5000, anchor.yMin())
moved.setPlacementStatus("LOCKED")
odb.write_db(db, target)
print(f"overlap_macro: {moved.getName()} moved onto {macros['u_wb0'].getName()}")
