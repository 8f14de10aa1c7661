"""Clock arrivals under each estimate against the routed block's.

Reads the files that arrivals.tcl writes (pin, late arrival at the slow
corner and early arrival at the fast corner, in ps) and gives, for the registers and the SRAM clock pins apart, the mean
and spread of estimate minus routed, and the SRAMs' mean arrival less the
registers' under each.
Usage: fit.py ROUTED ESTIMATE...
"""
import statistics
import sys


def read(path, column):
    result = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) != 3:
                sys.exit(f'clock_rc: unparsed line in {path}: {line.strip()}')
            result[parts[0]] = float(parts[column])
    if not result:
        sys.exit(f'clock_rc: no arrivals in {path}')
    return result


def main():
    for column, corner in ((1, 'slow, late'), (2, 'fast, early')):
        print(f'== {corner}')
        compare(column)


def compare(column):
    routed = read(sys.argv[1], column)
    sram = [p for p in routed if p.endswith('/clk')]
    regs = [p for p in routed if p.endswith('/CLK')]
    if not sram or not regs:
        sys.exit('clock_rc: no SRAM or register clock pins')
    gap_routed = statistics.mean(routed[p] for p in sram) - statistics.mean(routed[p] for p in regs)
    print(f'routed: registers {len(regs)}, mean {statistics.mean(routed[p] for p in regs):.1f} ps, '
          f'SRAMs {len(sram)}, mean {statistics.mean(routed[p] for p in sram):.1f} ps, SRAM less registers {gap_routed:.1f} ps')
    for path in sys.argv[2:]:
        estimate = read(path, column)
        if set(estimate) != set(routed):
            sys.exit(f'clock_rc: {path} has other pins than {sys.argv[1]}')
        for label, pins in (('registers', regs), ('SRAMs', sram)):
            diff = [estimate[p] - routed[p] for p in pins]
            print(f'{path}: {label} estimate less routed: mean {statistics.mean(diff):.1f} ps, '
                  f'sd {statistics.pstdev(diff):.1f}, min {min(diff):.1f}, max {max(diff):.1f}')
        gap = statistics.mean(estimate[p] for p in sram) - statistics.mean(estimate[p] for p in regs)
        print(f'{path}: SRAM less registers {gap:.1f} ps (routed {gap_routed:.1f})')


if __name__ == '__main__':
    main()
