#!/usr/bin/env python3
"""Where a clock tree spends its delay, branch by branch, at every corner.

Reads the structure written by scripts/clock/tree_dump.py and the logs of the
own clock-tree check (scripts/own/clock_tree.tcl, one per corner), which give
the arrival at every pin of the tree. Every sink is put in a branch by what
its clock passes: the SRAM clock pins, the registers behind the datapath
gate, the registers behind the other gates, the ungated clk registers and
the pclk registers. For each branch and corner the report gives the
insertion (mean and extremes), the stages on the path with and without the
delay pads, and the delay taken by pads, by the other cells and by wire. It
then says where each pad stands.

A pad is a cell whose name matches the regular expression --pad (default
clock_pad_ or clock_delay_: release 1.0's BUFx12 pads and the delay cells
of the rebuilt tree). A log line
that is not understood, a corner without a log, or a pin of the structure
without an arrival fails the report.
"""

import argparse
import collections
import json
import math
import re
import sys

LINE = re.compile(r"^CLOCK (SINK|TREE) (\S+) (\S+) (\S+) (\S+) (\S+)$")
KNOWN = re.compile(r"^CLOCK (NET|OTHER|NOTE|SOURCE|DONE)\b")
DATAPATH_GATE = "u_datapath_gate/u_icg"
BRANCHES = ("SRAM clock pins", "datapath gate registers", "other gated registers", "ungated clk registers",
            "pclk registers")


class ReportFailed(Exception):
    pass


def read_log(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("CLOCK "):
                continue
            found = LINE.match(line)
            if found:
                kind, clock, pin, master, arrival, slew = found.groups()
                value = float(arrival)
                if not math.isfinite(value):
                    raise ReportFailed(f"{path}:{number}: no arrival at {pin}")
                # The check's names escape brackets; the database's do not.
                arrivals[pin.replace("\\", "")] = value
            elif not KNOWN.match(line):
                raise ReportFailed(f"{path}:{number}: line not understood: {line}")
    if "CLOCK DONE" not in open(path).read():
        raise ReportFailed(f"{path}: the check stopped before CLOCK DONE")
    if not arrivals:
        raise ReportFailed(f"{path}: no arrivals")
    return arrivals


def paths(structure):
    """Each sink's path from its port: a list of (cell name or None, input pin)."""
    cells = structure["cells"]
    nets = structure["nets"]
    result = {}
    for net_name, net in nets.items():
        for load in net["loads"]:
            if load["kind"] != "sink":
                continue
            chain = []
            driver = net["driver"]
            while not driver.startswith("port:"):
                cell_name = driver.rsplit("/", 1)[0]
                if cell_name not in cells:
                    raise ReportFailed(f"driver {driver} of a clock net is not a tree cell")
                chain.append(cell_name)
                driver = nets[cells[cell_name]["in_net"]]["driver"]
                if len(chain) > 64:
                    raise ReportFailed(f"path to {load['pin']} does not end at a port")
            result[load["pin"]] = {"chain": list(reversed(chain)), "clock": net["clock"], "master": load["master"],
                                   "x": load["x"], "y": load["y"]}
    return result


def branch_of(path, cells):
    if path["clock"] == "pclk":
        return "pclk registers"
    if path["master"].startswith("fakeram"):
        return "SRAM clock pins"
    gates = [name for name in path["chain"] if cells[name]["master"].startswith("ICG")]
    if DATAPATH_GATE in gates:
        return "datapath gate registers"
    if gates:
        return "other gated registers"
    return "ungated clk registers"


def analyse(structure, arrivals, pad_pattern):
    cells = structure["cells"]
    rows = collections.defaultdict(list)
    for pin, path in paths(structure).items():
        if pin not in arrivals:
            raise ReportFailed(f"no arrival at sink {pin}")
        stages = 0
        pads = 0
        pad_delay = 0.0
        cell_delay = 0.0
        wire_delay = 0.0
        previous_out = None
        chain = path["chain"]
        for index, name in enumerate(chain):
            cell = cells[name]
            for needed in (cell["input"], cell["output"]):
                if needed not in arrivals:
                    raise ReportFailed(f"no arrival at {needed}")
            if previous_out is not None:
                wire_delay += arrivals[cell["input"]] - arrivals[previous_out]
            next_input = cells[chain[index + 1]]["input"] if index + 1 < len(chain) else pin
            through = arrivals[cell["output"]] - arrivals[cell["input"]]
            if pad_pattern.match(name):
                pads += 1
                # A pad's share is its own delay and the wire that it drives.
                pad_delay += arrivals[next_input] - arrivals[cell["input"]]
            else:
                stages += 1
                cell_delay += through
            previous_out = cell["output"]
        if previous_out is not None:
            last_wire = arrivals[pin] - arrivals[previous_out]
            if not pad_pattern.match(chain[-1]):
                wire_delay += last_wire
        rows[branch_of(path, cells)].append({"arrival": arrivals[pin], "stages": stages, "pads": pads,
                                             "pad_delay": pad_delay, "cell_delay": cell_delay,
                                             "wire_delay": wire_delay,
                                             "first": arrivals[cells[chain[0]]["input"]] if chain else arrivals[pin]})
    return rows


def pad_places(structure, pad_pattern):
    """Where each pad stands: what it feeds, and how far it is from the clock pin."""
    cells = structure["cells"]
    nets = structure["nets"]
    sink_paths = paths(structure)
    below = collections.defaultdict(set)
    for pin, path in sink_paths.items():
        branch = branch_of(path, cells)
        for name in path["chain"]:
            below[name].add(branch)
    places = collections.Counter()
    for name, cell in cells.items():
        if not pad_pattern.match(name):
            continue
        feeds = []
        for load in nets[cell["out_net"]]["loads"]:
            if load["kind"] == "sink":
                feeds.append("SRAM clock pin" if load["master"].startswith("fakeram") else "registers")
            elif load["kind"] == "gate":
                feeds.append("a gate")
            elif load["kind"] == "tree":
                target = load["cell"]
                feeds.append("another pad" if pad_pattern.match(target) else
                             "a leaf buffer" if all(l["kind"] in ("sink", "dummy")
                                                     for l in nets[cells[target]["out_net"]]["loads"])
                             else "a tree buffer")
        branches = below[name]
        branch = next(iter(branches)) if len(branches) == 1 else "mixed"
        feed = " and ".join(sorted(set(feeds))) or "nothing"
        places[(cell["clock"], branch, feed)] += 1
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--structure", required=True, help="JSON from scripts/clock/tree_dump.py")
    parser.add_argument("--log", action="append", required=True, metavar="CORNER=LOG",
                        help="own clock-tree check log of one corner")
    parser.add_argument("--pad", default="clock_(pad|delay)_", help="regular expression for the delay pads' names")
    args = parser.parse_args()
    try:
        # Names are compared without the escapes in front of brackets.
        structure = json.loads(open(args.structure).read().replace("\\\\", ""))
        pad_pattern = re.compile("^(" + args.pad + ")")
        pads = [name for name in structure["cells"] if pad_pattern.match(name)]
        masters = collections.Counter(structure["cells"][name]["master"] for name in pads)
        print(f"structure {structure['odb']}: {len(structure['cells'])} tree cells, {len(pads)} pads "
              f"({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))})")
        for entry in args.log:
            corner, _, log = entry.partition("=")
            rows = analyse(structure, read_log(log), pad_pattern)
            print(f"\n{corner}: insertion by branch (ps), stages and pads per path (mean, min to max), "
                  f"delay per path (ps, mean)")
            print(f"{'branch':26s} {'sinks':>6s} {'mean':>6s} {'min':>6s} {'max':>6s} {'stages':>13s} "
                  f"{'pads':>11s} {'pad':>6s} {'cells':>6s} {'wire':>6s} {'port':>5s}")
            every = []
            for branch in BRANCHES:
                if branch not in rows:
                    continue
                items = rows[branch]
                every += items
                times = [item["arrival"] for item in items]
                stages = [item["stages"] for item in items]
                padcount = [item["pads"] for item in items]

                def mean(key):
                    return sum(item[key] for item in items) / len(items)
                print(f"{branch:26s} {len(items):6d} {sum(times) / len(times):6.1f} {min(times):6.1f} "
                      f"{max(times):6.1f} {mean('stages'):5.1f} {min(stages):3d}-{max(stages):<3d} "
                      f"{mean('pads'):4.1f} {min(padcount):2d}-{max(padcount):<2d} {mean('pad_delay'):6.1f} "
                      f"{mean('cell_delay'):6.1f} {mean('wire_delay'):6.1f} {mean('first'):5.1f}")
            for clock in ("clk", "pclk"):
                times = [item["arrival"] for branch, items in rows.items() for item in items
                         if (branch == "pclk registers") == (clock == "pclk")]
                if times:
                    print(f"{clock}: insertion {max(times):.1f} ps, skew {max(times) - min(times):.1f} ps")
        print("\nwhere the pads stand (clock, branch below, what the pad drives): count")
        for (clock, branch, feed), count in sorted(pad_places(structure, pad_pattern).items(),
                                                   key=lambda item: -item[1]):
            print(f"  {clock:5s} {branch:26s} {feed:40s} {count:5d}")
    except (ReportFailed, OSError, ValueError, KeyError) as error:
        print(f"tree_report: {error}")
        print("tree_report: FAIL")
        return 1
    print("tree_report: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
