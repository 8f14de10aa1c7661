"""Hold buffers of a database by the kind of endpoint that they serve."""

import argparse
import os
import re
import sys

from openroad import Design, Tech

HOLD = re.compile(r"(^|/)hold\d+$")
BUFFER = re.compile(r"^(BUF|HB)")
KINDS = ["port", "sram_input", "scan_link", "register_input"]


def fail(message):
    print(f"hold-buffers: FAIL: {message}")
    sys.exit(1)


def loads_behind(net):
    """Load pins and output ports behind a net, through buffers."""
    pins, ports, nets, seen = [], [], [net], set()
    while nets:
        current = nets.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if BUFFER.match(inst.getMaster().getName()):
                nets.append(inst.findITerm("Y").getNet())
            else:
                pins.append(iterm)
    return pins, ports


def from_port(net):
    """Whether a net is driven from an input port, through buffers."""
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return True
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None or not BUFFER.match(driver.getInst().getMaster().getName()):
            return False
        net = driver.getInst().findITerm("A").getNet()
    return False


def kind_of(inst):
    pins, ports = loads_behind(inst.findITerm("Y").getNet())
    if ports or from_port(inst.findITerm("A").getNet()):
        return "port"
    if not pins:
        fail(f"{inst.getName()} drives nothing")
    masters = [pin.getInst().getMaster().getName() for pin in pins]
    if any(master.startswith("fakeram") for master in masters):
        return "sram_input"
    if any(master.startswith("SDFH") and pin.getMTerm().getName() == "SI" for master, pin in zip(masters, pins)):
        return "scan_link"
    return "register_input"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        fail(f"{args.odb} does not exist")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    if block is None:
        fail(f"{args.odb} holds no block")

    counts = dict.fromkeys(KINDS, 0)
    for inst in block.getInsts():
        if HOLD.search(inst.getName()) and BUFFER.match(inst.getMaster().getName()):
            counts[kind_of(inst)] += 1
    total = sum(counts.values())
    if not total:
        fail("no hold buffers found")
    print(f"hold buffers {total} in {args.odb}")
    for kind in KINDS:
        print(f"hold_buffers_{kind} {counts[kind]}")


if __name__ == "__main__":
    main()
