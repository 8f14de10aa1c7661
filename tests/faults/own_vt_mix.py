"""Deliberate test bug: every other LVT or RVT cell of the database swapped to its SLVT twin.

The Vt mix check must find SLVT above its limit.
Run with openroad -python: own_vt_mix.py IN.odb OUT.odb
"""

import re
import sys

import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

swapped = 0
candidates = [inst for inst in block.getInsts() if re.search(r"_ASAP7_75t_(L|R)$", inst.getMaster().getName())
              and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))
              and not inst.isDoNotTouch()]
for inst in candidates[::2]:
    twin = design.getDb().findMaster(re.sub(r"_(L|R)$", "_SL", inst.getMaster().getName()))
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
print(f"damaged: {swapped} cells swapped to SLVT")

odb.write_db(design.getDb(), sys.argv[2])
