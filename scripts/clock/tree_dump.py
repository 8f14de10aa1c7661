"""Structure of the clock network of a database, as JSON (run with openroad -python).

Walks forward from the clk and pclk ports through buffers, inverters and
clock gates, as the own clock-tree check does, and writes for every cell of
the tree its name, master, place, input pin and output net, and for every
clock net its driver and loads. A clock that reaches any other pin, or a
tree cell without an input or output, fails the dump.
"""

import argparse
import json
import re
import sys

import openroad

TREE = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE = re.compile(r"^ICG")
SINK = re.compile(r"^(SDF|DFF)")


def fail(message):
    print(f"tree_dump: {message}")
    print("tree_dump: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    if block is None:
        fail(f"{args.odb} holds no block")
    dbu = block.getDbUnitsPerMicron()

    cells = {}
    nets = {}
    for port_name in ("clk", "pclk"):
        port = block.findBTerm(port_name)
        if port is None or port.getNet() is None:
            fail(f"clock port {port_name} is missing or unconnected")
        pending = [(port.getNet(), "port:" + port_name)]
        while pending:
            net, driver = pending.pop()
            if net.getName() in nets:
                continue
            loads = []
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                x, y = inst.getLocation()
                if SINK.match(master) and pin == "CLK" or master.startswith("fakeram") and pin == "clk":
                    loads.append({"pin": f"{inst.getName()}/{pin}", "kind": "sink", "master": master,
                                  "x": x / dbu, "y": y / dbu})
                elif TREE.match(master) or GATE.match(master) and pin == "CLK":
                    outputs = [out for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None]
                    if len(outputs) != 1:
                        # A dummy load of the tree builder drives nothing.
                        if outputs or not inst.getName().startswith("clkload"):
                            fail(f"tree cell {inst.getName()} ({master}) has {len(outputs)} driven outputs")
                        loads.append({"pin": f"{inst.getName()}/{pin}", "kind": "dummy", "master": master,
                                      "x": x / dbu, "y": y / dbu})
                        continue
                    output = outputs[0]
                    cells[inst.getName()] = {"master": master, "x": x / dbu, "y": y / dbu,
                                             "input": f"{inst.getName()}/{pin}",
                                             "output": f"{inst.getName()}/{output.getMTerm().getName()}",
                                             "in_net": net.getName(), "out_net": output.getNet().getName(),
                                             "clock": port_name}
                    loads.append({"pin": f"{inst.getName()}/{pin}", "kind": "gate" if GATE.match(master) else "tree",
                                  "master": master, "cell": inst.getName(), "x": x / dbu, "y": y / dbu})
                    pending.append((output.getNet(), f"{inst.getName()}/{output.getMTerm().getName()}"))
                else:
                    fail(f"clock {port_name} reaches {inst.getName()}/{pin} ({master}), not a tree cell or sink")
            nets[net.getName()] = {"driver": driver, "clock": port_name, "loads": loads}

    with open(args.out, "w") as handle:
        json.dump({"odb": args.odb, "cells": cells, "nets": nets}, handle, indent=0, sort_keys=True)
    sinks = sum(1 for net in nets.values() for load in net["loads"] if load["kind"] == "sink")
    print(f"tree_dump: {len(cells)} tree cells, {len(nets)} nets, {sinks} sinks written to {args.out}")


main()
