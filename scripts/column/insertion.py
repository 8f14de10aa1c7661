#!/usr/bin/env python3
"""Clock insertion delay and earliest sink of each clock, mode and corner, from the own clock check's logs."""

import argparse
import math
import os
import re
import sys

# Lines that scripts/own/clock_tree.tcl prints
SINK = re.compile(r"^CLOCK (SINK|TREE) (\S+) (\S+) (\S+) (\S+) (\S+)$")
OTHER_LINES = ("CLOCK NET ", "CLOCK SOURCE ", "CLOCK NOTE ")


def read_log(path):
    """Latest and earliest sink arrival of each clock, and the session's notes."""
    sinks = {}
    notes = []
    faults = []
    done = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if re.match(r"^\[ERROR", line) or line.startswith("CLOCK ERROR"):
                faults.append(f"line {number}: {line}")
                continue
            if not line.startswith("CLOCK "):
                continue
            found = SINK.match(line)
            if found:
                kind, clock, pin, _, arrival, _ = found.groups()
                if kind == "TREE":
                    continue
                try:
                    value = float(arrival)
                except ValueError:
                    value = math.nan
                if not math.isfinite(value):
                    faults.append(f"line {number}: clock {clock} has no arrival at {pin} ({arrival})")
                    continue
                sinks.setdefault(clock, []).append((value, pin))
            elif line == "CLOCK DONE":
                done = True
            elif line.startswith("CLOCK OTHER "):
                faults.append(f"line {number}: the clock reaches a pin outside the tree: {line[len('CLOCK OTHER '):]}")
            elif line.startswith(OTHER_LINES):
                if line.startswith("CLOCK NOTE "):
                    notes.append(line[len("CLOCK NOTE "):])
            else:
                faults.append(f"line {number}: not understood: {line}")
    if not done:
        faults.append("the session stopped before CLOCK DONE")
    return sinks, notes, faults


def check(args):
    faults = []
    rows = []
    estimated = False
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.logs, f"{mode}_{corner}.log")
            if not os.path.isfile(path):
                faults.append(f"{mode} {corner}: no log {path}")
                continue
            sinks, notes, problems = read_log(path)
            faults += [f"{mode} {corner}: {problem}" for problem in problems]
            estimated |= "parasitics estimated" in notes
            for clock in args.clocks + sorted(set(sinks) - set(args.clocks)):
                if clock not in sinks:
                    faults.append(f"{mode} {corner}: clock {clock} reaches no sink in {path}")
                    continue
                latest = max(sinks[clock])
                earliest = min(sinks[clock])
                rows.append((mode, corner, clock, len(sinks[clock]), earliest, latest))

    print(f"insertion: sink arrivals from the clock port, without OCV derates, read from {args.logs}")
    print(f"{'mode':6} {'corner':6} {'clock':5} {'sinks':>6} {'earliest':>9} {'insertion':>9} {'spread':>7}  "
          f"latest sink (ps)")
    for mode, corner, clock, count, earliest, latest in rows:
        print(f"{mode:6} {corner:6} {clock:5} {count:6d} {earliest[0]:9.1f} {latest[0]:9.1f} "
              f"{latest[0] - earliest[0]:7.1f}  {latest[1]}")
    print("insertion: every instance is the same layout at R0, so all six have these figures. The chip balances "
          "its own tree to the six clk ports and to the six pclk ports, and the insertion is the latency that "
          "each port adds behind it.")
    if estimated:
        print("insertion: note: a session ran on placement-estimated parasitics, so its figures are estimates")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", default="build/own/clock_tree", help="folder of the own clock check's logs")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    args = parser.parse_args()
    try:
        faults = check(args)
    except (OSError, ValueError) as error:
        faults = [f"could not run: {error}"]
    for fault in faults:
        print(f"insertion: {fault}")
    print(f"insertion: FAIL ({len(faults)} faults)" if faults else "insertion: PASS")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
