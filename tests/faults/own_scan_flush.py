"""Deliberate test bug: one scan flop of the database gets its scan enable tied low.

The chain still traces from scan_in to scan_out, so only the flush
simulation can see that this flop takes its D input while shifting.
Run with openroad -python: own_scan_flush.py IN.odb OUT.odb
"""

import sys

import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

flops = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")),
               key=lambda inst: inst.getName())
flop = flops[len(flops) // 2]
tie = odb.dbInst_create(block, design.getDb().findMaster("TIELOx1_ASAP7_75t_L"), "fault_scan_enable_tie")
net = odb.dbNet_create(block, "fault_scan_enable_low")
tie.findITerm("L").connect(net)
enable = flop.findITerm("SE")
enable.disconnect()
enable.connect(net)
print(f"damaged: {flop.getName()}")

odb.write_db(design.getDb(), sys.argv[2])
