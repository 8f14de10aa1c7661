"""Deliberate test bug: every cell of one spare island is removed from the database.

The spare check must find that island empty in the finished database.
Run with openroad -python: own_spare_island.py IN.odb OUT.odb
"""

import re
import sys

import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

islands = sorted({found.group(1) for inst in block.getInsts()
                  for found in [re.match(r"^(spare_i\d+)_", inst.getName())] if found})
if not islands:
    sys.exit("no spare island in the database")
island = islands[len(islands) // 2]
doomed = [inst for inst in block.getInsts() if inst.getName().startswith(island + "_")]
# The flow holds the spares and their tie nets as dont_touch, which odb
# refuses to destroy or disconnect, so the hold is lifted first.
for net in block.getNets():
    if net.getName().startswith(island + "_"):
        net.setDoNotTouch(False)
for inst in doomed:
    inst.setDoNotTouch(False)
    odb.dbInst.destroy(inst)
print(f"damaged: {island}")

odb.write_db(design.getDb(), sys.argv[2])
