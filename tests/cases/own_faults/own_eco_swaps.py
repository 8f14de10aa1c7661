"""Deliberate test bug: one NAND2 of the finished database becomes a NOR2 of the same flavour.

The ECO check must find a cell that changed its function, not only its flavour.
Run with openroad -python: own_eco_swaps.py IN.odb OUT.odb
"""

import sys

import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
database = design.getDb()

victims = sorted((inst for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("NAND2x1_ASAP7_75t_") and not inst.isDoNotTouch()),
                 key=lambda inst: inst.getName())
if not victims:
    sys.exit("no NAND2x1 in the database")
victim = victims[len(victims) // 2]
flavour = victim.getMaster().getName().rsplit("_", 1)[1]
replacement = database.findMaster(f"NOR2x1_ASAP7_75t_{flavour}")
if replacement is None:
    sys.exit(f"no NOR2x1 of flavour {flavour} in the libraries")
if not victim.swapMaster(replacement):
    sys.exit(f"{victim.getName()}: swapMaster refused")
print(f"damaged: {victim.getName()}")

odb.write_db(database, sys.argv[2])
