"""Deliberate test bug: disconnects the clock pin of one placed register."""

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_"):
        inst.findITerm("CLK").disconnect()
        break
else:
    sys.exit("unclocked_register: no scan flop found")
odb.write_db(db, target)
print(f"unclocked_register: {inst.getName()}/CLK disconnected")
