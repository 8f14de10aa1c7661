"""Scan chains of a database, traced from scan_in to scan_out (run with openroad -python)."""

import argparse
import json
import os
import re
import sys

import openroad

CHAINS = 8
# Cells that pass a chain's data on unchanged or inverted
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def fail(message):
    print(f"scan_chains: FAIL: {message}")
    sys.exit(1)


def reach(net):
    """Scan inputs and scan output ports behind a net through buffers and inverters, each with its inversions."""
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inversions = pending.pop()
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName(), inversions))
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", inst, inversions))
            elif BUFFERS.match(master) or INVERTERS.match(master):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append((output, inversions + (1 if INVERTERS.match(master) else 0)))
    return found


def trace(block, index, scan_flops):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if scan_in is None or scan_in.getNet() is None:
        fail(f"scan_in[{index}] is missing or unconnected")
    net = scan_in.getNet()
    flops = []
    inversions = 0
    seen = set()
    while True:
        found = reach(net)
        last = flops[-1] if flops else f"scan_in[{index}]"
        if not found:
            fail(f"chain {index} breaks after {last}: no scan input or scan_out reached")
        if len(found) > 1:
            names = [entry[1] if entry[0] == "port" else entry[1].getName() for entry in found]
            fail(f"chain {index} forks after {last} into {len(found)} scan inputs or ports, e.g. {names[:4]}")
        kind, target, hops = found[0]
        inversions += hops
        if kind == "port":
            if target != f"scan_out[{index}]":
                fail(f"chain {index} ends at {target}")
            break
        name = target.getName()
        if name in seen:
            fail(f"chain {index} loops at {name}")
        if name not in scan_flops:
            fail(f"chain {index} passes {name}, which is no scan flop")
        seen.add(name)
        flops.append(name)
        # SDFH has only QN, so every flop inverts.
        inversions += 1
        net = target.findITerm("QN").getNet()
        if net is None:
            fail(f"chain {index} stops at {name}, whose QN is unconnected")
    return {"index": index, "length": len(flops), "inversions": inversions, "flops": flops}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--chains", required=True, help="chain report to write (JSON)")
    parser.add_argument("--netlist", help="Verilog netlist to write, without physical-only cells")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        fail(f"{args.odb} does not exist")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    if block is None:
        fail(f"{args.odb} holds no block")

    # Spare flops (spare_*) are tied off and belong to no chain.
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDF") and not inst.getName().startswith("spare_")}
    if not scan_flops:
        fail("the database holds no scan flops")
    plain_flops = [inst.getName() for inst in block.getInsts() if re.match(r"^(DFF|DHL|DLL)", inst.getMaster().getName())]

    # Chain report: length, inversions from scan_in to scan_out, and flops of each chain
    chains = [trace(block, index, scan_flops) for index in range(CHAINS)]
    on_chains = sum(chain["length"] for chain in chains)
    report = {
        "odb": args.odb,
        "scan_flops": len(scan_flops),
        "plain_flops": len(plain_flops),
        "on_chains": on_chains,
        "chains": chains,
    }
    with open(args.chains, "w") as handle:
        json.dump(report, handle, indent=1)
    for chain in chains:
        print(f"chain {chain['index']}: {chain['length']} flops, {chain['inversions']} inversions")
    print(f"scan flops {len(scan_flops)}, on chains {on_chains}, flops without scan {len(plain_flops)}")

    if args.netlist:
        physical = sorted({inst.getMaster().getName() for inst in block.getInsts()
                           if inst.getMaster().getType() in PHYSICAL_TYPES})
        remove = f"-remove_cells {{{' '.join(physical)}}}" if physical else ""
        design.evalTclString(f"write_verilog {remove} {args.netlist}")
        if not os.path.isfile(args.netlist):
            fail(f"write_verilog wrote no {args.netlist}")


if __name__ == "__main__":
    main()
