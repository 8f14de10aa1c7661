"""Clock-wire estimate against extraction, by the tree's levels.

Reads the same three files as compare.py (the clock nets that estimate.tcl
lists, its placement-estimate SPEF and the routed block's extraction) and
groups the clock nets by the name of the cell that drives them: the root,
each level of the free and datapath sides (clock_free_l4 and so on), the
leaves under them, the delay cells, the gates' leaves (clock_gate) and the
clock gates' own outputs. For each group it gives the routed to estimated
wire capacitance and the routed to estimated wire-only Elmore delay to the
farthest sink, summed over the group's nets.
Usage: by_level.py CLOCK_NETS ESTIMATE_SPEF ROUTED_SPEF
"""
import argparse
import re
import sys
from collections import defaultdict

from compare import elmore, read_spef


def group(name, driver):
    """Group of a net by its driver (instance:pin); the clock ports' nets,
    whose SPEF lists the port as an input, have no driver."""
    if driver is None:
        return 'port' if name in ('clk', 'pclk') else None
    inst = driver.split(':')[0]
    match = re.match(r'^(clock_root|clock_(?:free|datapath)_l\d+|clock_[a-z]+)(?:_|$)', inst)
    if match:
        return match.group(1)
    if inst.endswith('u_icg'):
        return 'clock gate output'
    return 'other'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('clock_nets')
    parser.add_argument('estimate')
    parser.add_argument('routed')
    args = parser.parse_args()
    wanted = {}
    with open(args.clock_nets) as handle:
        for line in handle:
            parts = line.split()
            if parts:
                wanted[parts[0].replace('\\', '')] = parts[1:]
    if not wanted:
        sys.exit('clock_rc: no clock nets listed')
    estimate = read_spef(args.estimate, wanted)
    routed = read_spef(args.routed, wanted)
    missing = sorted(set(wanted) - set(estimate) - {n for n in wanted if not wanted[n]})
    if missing:
        sys.exit(f'clock_rc: {len(missing)} listed nets with sinks are not in {args.estimate}, first {missing[0]}')
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, net in routed.items():
        if name not in estimate:
            sys.exit(f'clock_rc: net {name} is routed but not estimated')
        key = group(name, net['driver'])
        if key is None:
            sys.exit(f'clock_rc: net {name} has no driver in {args.routed}')
        wire_estimate = max(elmore(estimate[name]).values(), default=0.0)
        wire_routed = max(elmore(net).values(), default=0.0)
        entry = groups[key]
        entry[0] += 1
        entry[1] += estimate[name]['total']
        entry[2] += net['total']
        entry[3] += wire_estimate
        entry[4] += wire_routed
    if not groups:
        sys.exit(f'clock_rc: no listed net in {args.routed}')
    print('group nets cap_estimate_fF cap_routed_fF cap_ratio elmore_estimate_ps elmore_routed_ps elmore_ratio')
    for key in sorted(groups):
        count, cap_e, cap_r, wire_e, wire_r = groups[key]
        cap_ratio = f'{cap_r / cap_e:.3f}' if cap_e > 0 else '-'
        wire_ratio = f'{wire_r / wire_e:.3f}' if wire_e > 0 else '-'
        print(f'{key.replace(" ", "_")} {count} {cap_e:.1f} {cap_r:.1f} {cap_ratio} {wire_e:.1f} {wire_r:.1f} {wire_ratio}')


if __name__ == '__main__':
    main()
