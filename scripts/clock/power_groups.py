#!/usr/bin/env python3
"""Instance power grouped by cell and name.

Reads a table of instance power with the columns instance, cell,
internal_w, switching_w, leakage_w and total_w (the sign-off run's
power/instances.tsv, or scripts/clock/tree_power.tcl's at the tree stage)
and sums it by group. The first rule that matches puts an instance in its
group:

    SRAMs            cell fakeram*
    Clock gates      cell ICG*
    Flops            cell SDF*, DFF*, DHL*, DLL*
    Clock buffers    name clock_*, clkbuf_* or clkload* (tree cells and the
                     tree builder's dummy loads); of these, the delay pads
                     are named clock_pad_* or clock_delay_*
    Hold buffers     last part of the name (after any hierarchy) hold and a
                     digit: repair names a buffer inside a module u_x/hold12
    Fill and taps    cell FILLER*, TAPCELL*, DECAP*
    Other logic      the rest

The clock network is the clock buffers and the clock gates. A line that is
not six fields, a figure that is not a finite number of watts at or above
zero, a header that differs, or an empty table fails the script.
"""

import argparse
import math
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ("SRAMs", "Flops", "Other logic", "Clock buffers", "Hold buffers", "Clock gates", "Fill and taps")
PADS = re.compile(r"^clock_(pad|delay)_")


def group_of(name, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell.startswith("ICG"):
        return "Clock gates"
    if re.match(r"^(SDF|DFF|DHL|DLL)", cell):
        return "Flops"
    if re.match(r"^(clock_|clkbuf_|clkload)", name):
        return "Clock buffers"
    if re.match(r"^hold[0-9]", name.rsplit("/", 1)[-1]):
        return "Hold buffers"
    if re.match(r"^(FILLER|TAPCELL|DECAP)", cell):
        return "Fill and taps"
    return "Other logic"


class Unreadable(Exception):
    pass


def read(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != HEADER:
                    raise Unreadable(f"{path}:1: header is not {' '.join(HEADER)}")
                continue
            if len(fields) != 6:
                raise Unreadable(f"{path}:{number}: {len(fields)} fields, not 6: {line.rstrip()}")
            name, cell = fields[0], fields[1]
            if not name or not cell:
                raise Unreadable(f"{path}:{number}: empty instance or cell name")
            try:
                figures = [float(value) for value in fields[2:]]
            except ValueError:
                raise Unreadable(f"{path}:{number}: not a number: {line.rstrip()}")
            if not all(math.isfinite(value) and value >= 0 for value in figures):
                raise Unreadable(f"{path}:{number}: not a finite power at or above zero: {line.rstrip()}")
            if abs(sum(figures[:3]) - figures[3]) > 1e-9 + 1e-6 * figures[3]:
                raise Unreadable(f"{path}:{number}: total is not the sum of its parts: {line.rstrip()}")
            rows.append((name, cell, figures))
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="instance power table (tab-separated)")
    args = parser.parse_args()
    try:
        rows = read(args.table)
    except (Unreadable, OSError) as error:
        print(f"power_groups: {error}")
        print("power_groups: FAIL")
        return 1

    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    pads = [0, 0.0, 0.0, 0.0, 0.0]
    masters = {}
    for name, cell, figures in rows:
        group = group_of(name, cell)
        entry = sums[group]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += figures[index] * 1e3
        if group == "Clock buffers":
            if PADS.match(name):
                pads[0] += 1
                for index in range(4):
                    pads[index + 1] += figures[index] * 1e3
            masters[cell] = masters.get(cell, 0) + 1
    print(f"instance power of {args.table}, in mW")
    print(f"{'group':24s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}")
    total = 0.0
    for group in GROUPS:
        count, internal, switching, leakage, power = sums[group]
        total += power
        print(f"{group:24s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {power:8.3f}")
        if group == "Clock buffers":
            print(f"{'  of which delay pads':24s} {pads[0]:7d} {pads[1]:9.3f} {pads[2]:9.3f} {pads[3]:8.3f} "
                  f"{pads[4]:8.3f}")
    print(f"{'all instances':24s} {len(rows):7d} {'':9s} {'':9s} {'':8s} {total:8.3f}")
    network = sums["Clock buffers"][4] + sums["Clock gates"][4]
    print(f"clock network (clock buffers and clock gates): {network:.3f} mW")
    print("clock buffer cells: " + ", ".join(f"{count} {cell}" for cell, count in sorted(masters.items())))
    print("power_groups: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
