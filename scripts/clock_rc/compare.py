"""Clock-wire estimate against extraction.

Reads the tree stage's placement estimate of the clock nets (SPEF written by
estimate.tcl) and the routed block's extraction, and gives, over the clock
nets, the ratio of routed to estimated wire capacitance and resistance, and
of the wire-only Elmore delay to every sink. The ratios turn the estimate's
per-micron clock-wire figures into the ones that the routed wires have.
Usage: compare.py CLOCK_NETS ESTIMATE_SPEF ROUTED_SPEF [--json OUT]
"""
import argparse
import json
import re
import statistics
import sys
from collections import defaultdict


def read_spef(path, wanted):
    """Per wanted net: total cap (fF), resistors, node caps, driver and sinks."""
    names = {}
    nets = {}
    cap_scale = 1.0
    res_scale = 1.0
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith('//'):
                continue
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {'FF': 1.0, 'PF': 1e3}[unit.upper()]
                continue
            if line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {'OHM': 1.0, 'KOHM': 1e3}[unit.upper()]
                continue
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map' and line.startswith('*') and not line.startswith('*D_NET'):
                parts = line.split(None, 1)
                if len(parts) == 2 and re.match(r'^\*\d+$', parts[0]):
                    names[parts[0]] = parts[1].replace('\\', '')
                    continue
            if line.startswith('*D_NET'):
                _, ref, total = line.split()[:3]
                name = names.get(ref, ref).replace('\\', '')
                if name in wanted:
                    current = {'total': float(total) * cap_scale, 'res': [], 'caps': defaultdict(float),
                               'driver': None, 'sinks': []}
                    nets[name] = current
                else:
                    current = None
                section = 'net'
                continue
            if current is None:
                continue
            if line.startswith('*CONN'):
                section = 'conn'
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END'):
                section = None
                current = None
            elif section == 'conn':
                parts = line.split()
                node = node_name(parts[1], names)
                if parts[0] in ('*P', '*I') and parts[2] == 'O':
                    current['driver'] = node
                elif parts[0] in ('*P', '*I'):
                    current['sinks'].append(node)
            elif section == 'cap':
                parts = line.split()
                if len(parts) == 3:
                    current['caps'][node_name(parts[1], names)] += float(parts[2]) * cap_scale
                else:
                    current['caps'][node_name(parts[1], names)] += float(parts[3]) * cap_scale
            elif section == 'res':
                parts = line.split()
                current['res'].append((node_name(parts[1], names), node_name(parts[2], names),
                                       float(parts[3]) * res_scale))
    return nets


def node_name(token, names):
    token = token.replace('\\', '')
    head, sep, tail = token.partition(':')
    return names.get(head, head).replace('\\', '') + sep + tail


def elmore(net):
    """Wire-only Elmore delay (ohm x fF = fs) from the driver to each sink."""
    adjacent = defaultdict(list)
    for a, b, r in net['res']:
        adjacent[a].append((b, r))
        adjacent[b].append((a, r))
    root = net['driver']
    if root is None or root not in adjacent:
        return {}
    order = [root]
    parent = {root: (None, 0.0)}
    for node in order:
        for other, r in adjacent[node]:
            if other not in parent:
                parent[other] = (node, r)
                order.append(other)
    downstream = defaultdict(float)
    for node in reversed(order):
        downstream[node] += net['caps'].get(node, 0.0)
        up = parent[node][0]
        if up is not None:
            downstream[up] += downstream[node]
    delay = {root: 0.0}
    for node in order[1:]:
        up, r = parent[node]
        delay[node] = delay[up] + r * downstream[node]
    return {sink: delay[sink] * 1e-3 for sink in net['sinks'] if sink in delay}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('clock_nets')
    parser.add_argument('estimate')
    parser.add_argument('routed')
    parser.add_argument('--json')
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
    missing = sorted(set(wanted) - set(estimate) - set(routed))
    both = sorted(set(estimate) & set(routed))
    if len(both) < 0.9 * len(wanted):
        sys.exit(f'clock_rc: only {len(both)} of {len(wanted)} clock nets in both SPEF files')
    cap_e = sum(estimate[n]['total'] for n in both)
    cap_r = sum(routed[n]['total'] for n in both)
    res_e = sum(sum(r for _, _, r in estimate[n]['res']) for n in both)
    res_r = sum(sum(r for _, _, r in routed[n]['res']) for n in both)
    ratios = []
    delay_e_total = delay_r_total = 0.0
    for name in both:
        de = elmore(estimate[name])
        dr = elmore(routed[name])
        for sink in set(de) & set(dr):
            delay_e_total += de[sink]
            delay_r_total += dr[sink]
            if de[sink] > 0.5:
                ratios.append(dr[sink] / de[sink])
    if not ratios:
        sys.exit('clock_rc: no sink delays compared')
    result = {
        'clock_nets': len(wanted), 'compared': len(both), 'missing': len(missing),
        'wire_cap_estimate_fF': round(cap_e, 1), 'wire_cap_routed_fF': round(cap_r, 1),
        'cap_ratio': round(cap_r / cap_e, 4),
        'wire_res_estimate_ohm': round(res_e, 1), 'wire_res_routed_ohm': round(res_r, 1),
        'res_ratio': round(res_r / res_e, 4),
        'sinks_compared': len(ratios),
        'elmore_ratio_total': round(delay_r_total / delay_e_total, 4),
        'elmore_ratio_median': round(statistics.median(ratios), 4),
    }
    for key, value in result.items():
        print(f'{key} {value}')
    if args.json:
        with open(args.json, 'w') as handle:
            json.dump(result, handle, indent=1)


if __name__ == '__main__':
    main()
