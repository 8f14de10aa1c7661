#!/usr/bin/env python3
"""Flat timing of the hops between two abutted instances, with the SPEF and the OCV derates, at each corner.

Builds the pair netlist and constraints (pair_netlist.py) and the
parasitics of its top-level nets (pair_spef.py), runs
flat_hop.tcl in OpenSTA once for each corner, and reads its FLAT lines. It
fails unless every seam net carries a timed setup and hold path on its own
bus's clock at every corner with no negative slack, and unless every
session ends with FLAT DONE, annotates every driver and prints no warning,
error or unread line.
"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pair_netlist  # noqa: E402
import pair_spef  # noqa: E402

TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_hop.tcl")
BUSES = (("seam_tim_", "timing bus", "clk"), ("seam_apb_", "APB chain", "pclk"))


def read_log(text, corner, expected_nets):
    """Worst (slack, net, from, to) per bus and check, the unannotated drivers by kind, and the faults of one
    session's output."""
    faults = []
    hops = []
    done = False
    in_report = False
    in_annotation = False
    kind = None
    counts = {}
    unannotated = {}
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith(("Warning", "Error", "[ERROR", "[WARNING")):
            faults.append(f"{corner} line {number}: {line}")
        elif line.startswith("FLAT HOP "):
            fields = line.split()
            if len(fields) != 8:
                faults.append(f"{corner} line {number}: not understood: {line}")
                continue
            _, _, check, net, clock, slack, start, end = fields
            try:
                hops.append((check, net, clock, float(slack), start, end))
            except ValueError:
                faults.append(f"{corner} line {number}: slack not a number: {line}")
        elif line.startswith("FLAT NONE "):
            faults.append(f"{corner}: no timed {line.split()[2]} path through {line.split()[3]}")
        elif line.startswith("FLAT NOTE worst "):
            in_report = True
        elif line == "FLAT NOTE parasitics:":
            in_annotation = True
        elif line == "FLAT NOTE end of parasitics":
            in_annotation = False
        elif in_annotation:
            found = re.match(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", line)
            if found:
                kind = found.group(2)
                counts[kind] = int(found.group(1))
                unannotated[kind] = set()
            elif line.startswith(" ") and kind is not None and line.strip():
                unannotated[kind].add(line.strip().replace("\\", ""))
            else:
                faults.append(f"{corner} line {number}: not understood: {line}")
        elif line.startswith("FLAT NOTE "):
            if "expected 2" in line:
                faults.append(f"{corner}: {line[len('FLAT NOTE '):]}")
        elif line == "FLAT DONE":
            done = True
            in_report = False
        elif not in_report and line.strip():
            faults.append(f"{corner} line {number}: not understood: {line}")
    if not done:
        faults.append(f"{corner}: the session stopped before FLAT DONE")
    for name in ("unannotated", "partially unannotated"):
        if name not in counts or counts[name] != len(unannotated[name]):
            faults.append(f"{corner}: the {name} drivers were not read in full")

    worst = {}
    seen = {"setup": set(), "hold": set()}
    for check, net, clock, slack, start, end in hops:
        bus = [entry for entry in BUSES if net.startswith(entry[0])]
        if len(bus) != 1:
            faults.append(f"{corner}: {net} belongs to neither the timing bus nor the APB chain")
            continue
        _, name, wanted = bus[0]
        if clock != wanted:
            faults.append(f"{corner}: the {check} path through {net} ends on {clock}, expected {wanted}")
        seen[check].add(net)
        if slack < 0:
            faults.append(f"{corner} {name} {check}: {start} -> {end} through {net} misses by {-slack:.1f} ps")
        key = (name, check)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, net, start, end, sum(1 for other in hops if other[0] == check
                                                      and other[1].startswith(bus[0][0])))
    for check, nets in seen.items():
        missing = sorted(set(expected_nets) - nets)
        if missing and expected_nets:
            faults.append(f"{corner}: {len(missing)} seam nets without a {check} path, first {missing[0]}")
    return worst, unannotated, faults


def run_sta(args, corner, log, lone=False):
    """The session's output, or None with a fault."""
    env = dict(os.environ, FLAT_CORNER=corner, FLAT_VIEWS=args.views, FLAT_WORK=args.work,
               FLAT_THREADS=str(args.threads), FLAT_LONE="1" if lone else "0")
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", TCL], env=env, capture_output=True,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, f"{corner}: timed out after {args.timeout} s"
    except OSError as error:
        return None, f"{corner}: could not run sta: {error}"
    output = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(output)
    if result.returncode != 0:
        return output, f"{corner}: sta exited with {result.returncode}, see {log}"
    return output, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/flow/views", help="folder with fhgw.v, fhgw.spef and fhgw_func.sdc")
    parser.add_argument("--sdc", help="functional SDC (default: fhgw_func.sdc of --views)")
    parser.add_argument("--work", default="build/flow/column/flat", help="folder for the pair files and logs")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a corner")
    parser.add_argument("--omit-stitched", nargs="*", default=[],
                        help="top-level nets left out of the pair's SPEF, to plant a fault")
    args = parser.parse_args()

    faults = []
    rows = []
    try:
        os.makedirs(args.work, exist_ok=True)
        netlist = os.path.join(args.views, "fhgw.v")
        ports = pair_netlist.read_ports(netlist)
        pairs = pair_netlist.seams(ports)
        with open(os.path.join(args.work, "pair.v"), "w") as handle:
            handle.write(pair_netlist.netlist(ports, pairs))
        with open(os.path.join(args.work, "pair.sdc"), "w") as handle:
            handle.write(pair_netlist.constraints(args.sdc or os.path.join(args.views, "fhgw_func.sdc")))
        stitched = pair_spef.write_pair_spef(os.path.join(args.views, "fhgw.spef"),
                                             os.path.join(args.work, "pair.spef"), pair_netlist.SHARED,
                                             [suffix for suffix, _ in pairs], args.omit_stitched)
    except (OSError, ValueError, pair_netlist.PairError, pair_spef.SpefError) as error:
        faults.append(f"could not build the pair: {error}")
        pairs = []
    expected = []
    for suffix, width in pairs:
        expected += [f"seam_{suffix}"] if width == 1 else [f"seam_{suffix}[{bit}]" for bit in range(width)]

    # The block alone: the drivers that its own SPEF leaves without parasitics,
    # which drive no wire. The pair may leave only these, in either instance.
    lone = None
    if pairs:
        output, problem = run_sta(args, "SS", os.path.join(args.work, "lone.log"), lone=True)
        if problem:
            faults.append(f"block alone: {problem}")
        if output is not None:
            _, lone, problems = read_log(output, "block alone", [])
            faults += problems
            print(f"flat_hop: the block alone leaves {len(lone.get('unannotated', ()))} drivers unannotated and "
                  f"{len(lone.get('partially unannotated', ()))} partially")

    for corner in args.corners if pairs else []:
        output, problem = run_sta(args, corner, os.path.join(args.work, f"{corner}.log"))
        if problem:
            faults.append(problem)
        if output is None:
            continue
        worst, unannotated, problems = read_log(output, corner, expected)
        faults += problems
        if lone is not None:
            for kind, pins in unannotated.items():
                allowed = {f"{instance}/{pin}" for pin in lone.get(kind, ()) for instance in ("u_south", "u_north")}
                extra = sorted(pins - allowed)
                if extra:
                    faults.append(f"{corner}: {len(extra)} drivers {kind} in the pair but not in the block alone, "
                                  f"first {extra[0]}")
        for _, name, clock in BUSES:
            for check in ("setup", "hold"):
                if (name, check) in worst:
                    rows.append((corner, name, clock, check) + worst[(name, check)])
                else:
                    faults.append(f"{corner}: no {check} path on the {name}")

    print(f"flat_hop: two abutted instances of {args.views}/fhgw.v, each with fhgw.spef, {len(expected)} seam "
          "nets; clocks, uncertainty, OCV derates and case analysis of the functional SDC view")
    if pairs:
        print(f"flat_hop: {stitched} port nets of the two instances stitched into the pair's top-level nets")
    print("flat_hop: both instances' clock ports are fed at the same time, and the derates apply to each "
          "instance's tree in full, since the two trees share no path")
    print(f"{'corner':6} {'bus':10} {'clock':5} {'check':5} {'paths':>5} {'slack':>7}  worst path (ps)")
    for corner, name, clock, check, slack, net, start, end, count in rows:
        print(f"{corner:6} {name:10} {clock:5} {check:5} {count:5d} {slack:7.1f}  {start} -> {end} ({net})")
    for corner in args.corners:
        slacks = [row[4] for row in rows if row[0] == corner]
        if len(slacks) == 2 * len(BUSES):
            print(f"flat_hop: at {corner}, the hops tolerate {min(slacks):.1f} ps of skew between neighbouring "
                  "instances' clock ports, either way")
    for fault in faults:
        print(f"flat_hop: {fault}")
    print(f"flat_hop: FAIL ({len(faults)} faults)" if faults else "flat_hop: PASS")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
