"""Deliberate test bug: disconnects the VDD pin of one placed flop."""

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_"):
        supply = inst.findITerm("VDD")
        supply.disconnect()
        break
else:
    sys.exit("cut_supply: no scan flop found")
odb.write_db(db, target)
print(f"cut_supply: {inst.getName()}/VDD disconnected")
