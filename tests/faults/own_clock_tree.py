"""Deliberate test bug: forty buffers in front of one flop's clock pin.

The clock tree check must report that flop's clock pin as the latest sink.
Run with openroad -python: own_clock_tree.py IN.odb OUT.odb
"""

import sys

import odb
import openroad

STAGES = 40

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

flops = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")),
               key=lambda inst: inst.getName())
flop = flops[len(flops) // 3]
clock = flop.findITerm("CLK")
net = clock.getNet()
clock.disconnect()
buffer_master = design.getDb().findMaster("BUFx2_ASAP7_75t_L")
x, y = flop.getLocation()
for stage in range(STAGES):
    buffer = odb.dbInst_create(block, buffer_master, f"fault_clock_delay_{stage}")
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(net)
    net = odb.dbNet_create(block, f"fault_clock_delay_net_{stage}")
    net.setSigType("CLOCK")
    buffer.findITerm("Y").connect(net)
clock.connect(net)
print(f"damaged: {flop.getName()}")

odb.write_db(design.getDb(), sys.argv[2])
