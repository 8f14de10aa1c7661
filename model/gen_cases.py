#!/usr/bin/env python3
"""Write the testbench's stimulus and expected results into tests/cases/."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fhgw_model as model  # noqa: E402
from fhgw_model import (ApbOp, Chunk, Run, Sync, framed, section_beats,  # noqa: E402
                        section_header, weight_beat, weight_header)

COMMAND = "python3 model/gen_cases.py"
PERIOD = 53000
START = 5500
POWER_ON = 400
MIN_RESET = 137  # 16 pclk periods (128 ns) in whole clk cycles

READY_HIGH, READY_LOW, READY_RANDOM, READY_PULSE, READY_BURSTS = range(5)

FLAG_FIGURES = 1
FLAG_BUBBLES = 2
FLAG_NOISE = 4
FLAG_OPEN_TAIL = 8


# Stimulus

class Builder:
    def __init__(self, name, seed, watchdog, dut_position=0, inst_id=0, flags=FLAG_NOISE):
        self.run = Run(name, watchdog, dut_position, inst_id)
        self.run.flags = flags
        self.rng = random.Random(seed)

    def random_spare(self):
        return self.rng.getrandbits(64)

    def section(self, subframe, symbol, carrier, layer, first, count, modulation=None,
                csf=None, mantissa=None, exponent=None):
        rng = self.rng
        modulation = rng.randrange(4) if modulation is None else modulation
        csf = rng.randrange(2) if csf is None else csf
        if mantissa is None:
            mantissa = rng.choice((rng.randrange(256, 2048), rng.randrange(2048), 2047, 1024))
        if exponent is None:
            exponent = rng.choice((0, 1, 2, 2, 3, 3, 4, 5, rng.randrange(16)))
        header = section_header(symbol, subframe, carrier, layer, csf, modulation, first,
                                count, mantissa, exponent, self.random_spare())
        indices = [rng.randrange(256) for _ in range(12 * count)]
        return framed(header, section_beats(indices, self.random_spare()))

    def partition(self, first, last, pieces):
        """Split PRBs first..last-1 into at most `pieces` ranges."""
        cuts = sorted(self.rng.sample(range(first + 1, last), min(pieces, last - first) - 1))
        edges = [first] + cuts + [last]
        return [(edges[n], edges[n + 1] - edges[n]) for n in range(len(edges) - 1)]

    def symbol_sections(self, subframe, symbol, skip=(), pieces=(2, 9), carriers=None):
        """Sections of one symbol for every carrier and layer, in random
        order.  skip holds (carrier, layer, prb) left unwritten."""
        packets = []
        for carrier in range(model.CARRIERS) if carriers is None else carriers:
            for layer in (0, 1):
                ranges = []
                run_start = None
                for prb in range(101):
                    present = prb < 100 and (carrier, layer, prb) not in skip
                    if present and run_start is None:
                        run_start = prb
                    if not present and run_start is not None:
                        ranges.append((run_start, prb))
                        run_start = None
                for start, end in ranges:
                    count = self.rng.randint(*pieces)
                    for first, length in self.partition(start, end, count):
                        packets.append(self.section(subframe, symbol, carrier, layer, first, length))
        self.rng.shuffle(packets)
        return packets

    def weight(self):
        rng = self.rng
        exponent = rng.choice((0, 0, 1, 1, 2, 3, rng.randrange(16)))
        return tuple(rng.randrange(-128, 128) for _ in range(4)) + (exponent,)

    def weight_packet(self, subframe, carrier, antenna, first, count, words=None):
        words = words or [self.weight() for _ in range(count)]
        header = weight_header(subframe, carrier, antenna, first, count)
        return framed(header, [weight_beat(word) for word in words])

    def subframe_weights(self, subframe, carriers=None, replace=None):
        """Weight packets of one subframe.  Each carrier's packets stay in
        order, carriers are interleaved.  replace maps a carrier to its own
        list of packets."""
        queues = []
        for carrier in range(model.CARRIERS) if carriers is None else carriers:
            if replace and carrier in replace:
                queues.append(list(replace[carrier]))
                continue
            packets = []
            for antenna in range(model.ANTENNAS):
                if self.rng.random() < 0.25:
                    for first, count in self.partition(0, 100, self.rng.randint(2, 4)):
                        packets.append(self.weight_packet(subframe, carrier, antenna, first, count))
                else:
                    packets.append(self.weight_packet(subframe, carrier, antenna, 0, 100))
            queues.append(packets)
        ordered = []
        while any(queues):
            queue = self.rng.choice([queue for queue in queues if queue])
            ordered.append(queue.pop(0))
        return ordered

    def add_sections(self, packets, release, **timing):
        for beats in packets:
            self.run.sections.append(Chunk(beats, release, **timing))

    def add_weights(self, packets, release, **timing):
        for beats in packets:
            self.run.weights.append(Chunk(beats, release, **timing))

    def sync(self, cycle, subframe, symbol, **options):
        sync = Sync(cycle, subframe, symbol, **options)
        self.run.syncs.append(sync)
        return sync

    def write(self, cycle, name, value):
        self.run.apb.append(ApbOp(cycle, "write", model.REGISTERS[name], value))

    def check(self, cycle, *names):
        for name in names:
            self.run.apb.append(ApbOp(cycle, "model", model.REGISTERS[name]))

    def check_all(self, cycle):
        self.check(cycle, "STATUS", "TIMING", "IFFT_SCALE",
                   *("COUNT%d" % number for number in range(8)))

    def ready(self, cycle, mode, parameter=0):
        self.run.ready.append((cycle, mode, parameter))


# Runs

def run_workload():
    build = Builder("workload", 11, watchdog=230000, flags=FLAG_FIGURES | FLAG_NOISE)
    plan = [((0, 13), 0x7FF), ((1, 0), 0x555), ((2, 1), 0x2A3), ((3, 0), 0x01F)]
    times = [START + PERIOD * number for number in range(len(plan))]

    build.add_weights(build.subframe_weights(0), POWER_ON)
    build.add_weights(build.subframe_weights(1), POWER_ON)
    build.add_sections(build.symbol_sections(0, 13), POWER_ON, deadline=times[0] - 1)
    build.write(POWER_ON, "IFFT_SCALE", plan[0][1])

    for number, ((subframe, symbol), scale) in enumerate(plan):
        full = (0, 23) if number < 2 else (8,)
        build.sync(times[number], subframe, symbol, full=full)
        if number + 1 < len(plan):
            (next_subframe, next_symbol), next_scale = plan[number + 1]
            build.add_sections(build.symbol_sections(next_subframe, next_symbol),
                               times[number] + 1500, deadline=times[number + 1] - 1)
            build.write(times[number] + 51800, "IFFT_SCALE", next_scale)
        build.check_all(times[number] + 51700)
    # set 0 comes back after symbol 13 of subframe 0, set 1 at the sync of subframe 2
    build.add_weights(build.subframe_weights(2), times[0] + 50500, deadline=times[2] - 1)
    build.add_weights(build.subframe_weights(3), times[2] + 1500, deadline=times[3] - 1)
    build.run.end = times[-1] + 51900
    return build.run


def run_ready():
    build = Builder("ready", 12, watchdog=134000, flags=FLAG_NOISE | FLAG_BUBBLES)
    # the walk of the first symbol takes about 54,000 cycles at 91% ready
    period = 58500
    times = [START, START + period]
    build.add_weights(build.subframe_weights(5), POWER_ON)
    build.add_sections(build.symbol_sections(5, 2), POWER_ON, deadline=times[0] - 1)
    build.write(POWER_ON, "IFFT_SCALE", 0x0C3)
    build.sync(times[0], 5, 2, full=(5,))
    build.add_sections(build.symbol_sections(5, 3), times[0] + 1500, deadline=times[1] - 1)
    build.write(times[0] + period - 1500, "IFFT_SCALE", 0x000)
    build.sync(times[1], 5, 3, full=(20,))
    build.check_all(times[1] + 62500)
    build.ready(times[0], READY_RANDOM, 232)
    build.ready(times[1], READY_BURSTS, 0)
    build.ready(times[1] + 61500, READY_HIGH)
    build.run.end = times[1] + 63000
    return build.run


def run_errors():
    build = Builder("errors", 13, watchdog=232000, flags=FLAG_NOISE | FLAG_BUBBLES)
    times = [START + PERIOD * number for number in range(4)]
    rng = build.rng

    # framing faults ahead of the first symbol
    faults = []
    bad_fields = [dict(symbol=14), dict(subframe=10), dict(carrier=3), dict(first=100),
                  dict(count=0), dict(first=95, count=6)]
    for change in bad_fields:
        fields = dict(symbol=11, subframe=3, carrier=1, layer=0, first=0, count=2)
        fields.update(change)
        header = section_header(fields["symbol"], fields["subframe"], fields["carrier"],
                                fields["layer"], 0, 3, fields["first"], fields["count"],
                                700, 2)
        faults.append(framed(header, [rng.getrandbits(64) for _ in range(3)]))
    # tlast early, tlast missing before a header, a header cutting a section,
    # and data beats with no header; PRBs 70 to 79 of carrier 0 layer 1 stay unwritten
    early = build.section(3, 11, 0, 1, 70, 4)
    faults.append([(tuser, 1 if position == 2 else 0, word)
                   for position, (tuser, tlast, word) in enumerate(early[:3])])
    cut = build.section(3, 11, 0, 1, 74, 2)
    bad = section_header(14, 3, 0, 1, 0, 0, 74, 2, 100, 0)
    faults.append(cut[:2] + framed(bad, [rng.getrandbits(64) for _ in range(3)]))
    orphans = [(0, 0, rng.getrandbits(64)), (0, 0, rng.getrandbits(64)),
               (0, 1, rng.getrandbits(64))]
    faults.append(orphans)
    notail = build.section(3, 11, 0, 1, 76, 4)
    faults.append([(tuser, 0, word) for tuser, tlast, word in notail])
    faults.append(list(orphans))
    # a header always starts a new section: a section cut by a header, a header
    # beat with tlast (alone, and followed by its data beats) and a section
    # without tlast, each followed at once by a section of the symbol; PRBs 96
    # to 99 of carrier 2 layer 0 stay unwritten
    spare = build.section(3, 11, 2, 0, 96, 4)
    header_last = [(1, 1, spare[0][2])]
    restarts = [spare[:4], header_last, header_last + spare[1:],
                [(tuser, 0, word) for tuser, tlast, word in spare]]
    skip = {(0, 1, prb) for prb in range(70, 80)} | {(2, 0, prb) for prb in range(96, 100)}
    # nine sections per range: carrier 0 layer 1 has 18 besides its three
    # dropped ones, which keep their slots, so the last five overflow
    sections = build.symbol_sections(3, 11, skip=skip, pieces=(9, 9))
    mixed = sections[:10] + faults
    for number, restart in enumerate(restarts):
        mixed += [restart, sections[10 + number]]
    mixed += sections[10 + len(restarts):]
    build.add_sections(mixed, POWER_ON, deadline=times[0] - 1)

    weight_faults = []
    for change in (dict(subframe=10), dict(carrier=3), dict(first=100), dict(count=0),
                   dict(first=50, count=51)):
        fields = dict(subframe=3, carrier=0, antenna=0, first=0, count=2)
        fields.update(change)
        header = weight_header(fields["subframe"], fields["carrier"], fields["antenna"],
                               fields["first"], fields["count"])
        weight_faults.append(framed(header, [weight_beat(build.weight()) for _ in range(2)]))
    weight_faults.append([(0, 0, weight_beat(build.weight())), (0, 1, weight_beat(build.weight()))])
    # subframe 3: antenna 3 of carrier 1 has PRB 40 twice and PRB 41 never
    duplicate = []
    for antenna in range(model.ANTENNAS):
        if antenna == 3:
            duplicate.append(build.weight_packet(3, 1, 3, 0, 41))
            duplicate.append(build.weight_packet(3, 1, 3, 40, 1))
            duplicate.append(build.weight_packet(3, 1, 3, 42, 58))
        else:
            duplicate.append(build.weight_packet(3, 1, antenna, 0, 100))
    # words count as they are taken: antenna 5 of carrier 0 is cut by a header
    # after 60 words and resumed from PRB 60, so carrier 0 is complete
    resumed = []
    for antenna in range(model.ANTENNAS):
        if antenna == 5:
            resumed.append(build.weight_packet(3, 0, 5, 0, 100)[:61])
            resumed.append(build.weight_packet(3, 0, 5, 60, 40))
        else:
            resumed.append(build.weight_packet(3, 0, antenna, 0, 100))
    weight_faults.append([(1, 1, weight_header(3, 2, 0, 0, 1))])
    weights = build.subframe_weights(3, replace={0: resumed, 1: duplicate})
    # ten words after the 800th of carrier 2, which must not wrap to antenna 0 PRB 0
    beyond = build.weight_packet(3, 2, 0, 0, 10)
    build.add_weights(weights[:5] + weight_faults + weights[5:] + [beyond], POWER_ON,
                      deadline=times[0] - 1)
    build.sync(times[0], 3, 11, full=(1,))
    build.check_all(times[0] + 51700)

    # 17 sections in carrier 0 layer 0: the 17th overlaps and is dropped;
    # carrier 2 layer 1 leaves PRBs 10 to 19 unwritten
    many = []
    for first, count in build.partition(0, 100, 16):
        many.append(build.section(3, 12, 0, 0, first, count))
    many.append(build.section(3, 12, 0, 0, 40, 8, mantissa=2047, exponent=0))
    skip = {(0, 0, prb) for prb in range(100)} | {(2, 1, prb) for prb in range(10, 20)}
    others = build.symbol_sections(3, 12, skip=skip)
    build.add_sections(others[:7] + many[:16] + others[7:] + many[16:], times[0] + 1500,
                       deadline=times[1] - 1)
    build.sync(times[1], 3, 12, full=(0, 23))
    # late: the half of symbol 12 is in use with its own tag
    build.add_sections([build.section(3, 12, 2, 1, 10, 10)], times[1] + 800)
    build.check_all(times[1] + 51700)

    # jump from subframe 3 to 7 at the next sync: set 1 goes back and into use
    # again with subframe 3 in it, and (7, 0) gets no sections, so both its
    # set and its half are stale
    build.sync(times[2], 7, 0)
    # subframe 8 goes to set 0, which no symbol has used yet
    build.add_weights(build.subframe_weights(8), times[1] + 50500, deadline=times[3] - 1)
    # symbol 0 of subframe 8 waits for half 0 until the walk of (7, 0) is done
    build.add_sections(build.symbol_sections(8, 0), times[2] + 1500, deadline=times[3] - 1)
    # subframe 9 is early: set 1 stays with subframe 7 until the sync of subframe 8
    build.add_weights(build.subframe_weights(9, carriers=(0,)), times[2] + 20000)
    build.check_all(times[2] + 51700)

    build.sync(times[3], 8, 0, full=(0, 16))
    build.add_weights([build.weight_packet(8, 2, 0, 0, 100)], times[3] + 800)
    build.check_all(times[3] + 51700)
    build.write(times[3] + 51800, "COUNT4", 0)
    build.write(times[3] + 51800, "STATUS", 0x21)
    build.check(times[3] + 51800, "COUNT4", "STATUS")
    build.run.end = times[3] + 51950
    # the early packet of subframe 9 must not delay subframe 8
    build.run.latency_check = [(3, 1)]
    return build.run


def run_handover():
    build = Builder("handover", 14, watchdog=180000)
    rng = build.rng
    crawl = 4200
    times = [START, START + PERIOD + crawl, START + 2 * PERIOD + crawl]

    # subframe 2 weights; carrier 2's last word comes in the cycle of the sync
    replace = []
    for antenna in range(model.ANTENNAS):
        if antenna == 7:
            replace.append(build.weight_packet(2, 2, 7, 0, 99))
        else:
            replace.append(build.weight_packet(2, 2, antenna, 0, 100))
    build.add_weights(build.subframe_weights(2, replace={2: replace}), POWER_ON,
                      deadline=times[0] - 100)
    build.run.weights.append(Chunk(build.weight_packet(2, 2, 7, 99, 1), times[0] - 60,
                                   hold=times[0], window=0))

    # symbol 0: the last beat of a 256-QAM section is taken in the cycle of the sync
    skip = {(0, 0, 91), (0, 0, 92)}
    build.add_sections(build.symbol_sections(2, 0, skip=skip), POWER_ON, deadline=times[0] - 100)
    last = build.section(2, 0, 0, 0, 91, 2, modulation=3, csf=1, mantissa=1900, exponent=1)
    build.run.sections.append(Chunk(last, times[0] - 60, hold=times[0], window=0))
    build.write(POWER_ON, "IFFT_SCALE", 0x1F3)
    build.sync(times[0], 2, 0, full=(0, 16, 23), stall=crawl)

    # symbol 1, one section of which straddles its sync
    skip = {(1, 1, prb) for prb in range(60, 70)}
    build.add_sections(build.symbol_sections(2, 1, skip=skip), times[0] + 1500,
                       deadline=times[0] + 20000)
    # symbol 2 is early: it takes half 0 only once bin 2047 of carrier 2
    # antenna 7 has passed the scale lookup
    early = [build.section(2, 2, 2, layer, 49, 1, mantissa=rng.randrange(1, 2048),
                           exponent=rng.randrange(4)) for layer in (0, 1)]
    build.add_sections(early, times[0] + 30000)
    # the egress crawls while the last bins of symbol 0 pass the expander
    build.ready(times[0] + 49000, READY_PULSE, 16)
    build.ready(times[0] + 49000 + crawl, READY_HIGH)

    straddle = build.section(2, 1, 1, 1, 60, 10)
    build.run.sections.append(Chunk(straddle[:-1], times[1] - 40))
    build.run.sections.append(Chunk(straddle[-1:], times[1] - 40, hold=times[1] + 3, window=16))
    build.sync(times[1], 2, 1, full=(8, 15))
    build.check_all(times[1] + 51700)
    skip = {(2, 0, 49), (2, 1, 49)}
    build.add_sections(build.symbol_sections(2, 2, skip=skip), times[1] + 1500,
                       deadline=times[2] - 1)
    build.sync(times[2], 2, 2, full=(23,))
    build.check_all(times[2] + 51700)
    build.run.end = times[2] + 51900
    # the straddling section must not delay its symbol
    build.run.latency_check = [(1, 2)]
    return build.run


def run_stall():
    build = Builder("stall", 15, watchdog=222000)
    spacing = 52000
    times = [START + spacing * number for number in range(4)]
    transforms = model.CARRIERS * model.ANTENNAS
    build.add_weights(build.subframe_weights(6), POWER_ON, deadline=times[0] - 200)
    build.add_sections(build.symbol_sections(6, 4), POWER_ON, deadline=times[0] - 1)

    # iq_ready low from the middle of transform 4 of (6, 4) until well after
    # the sync of (6, 6), so (6, 5) never starts and is dropped at that sync
    low = times[0] + 9000
    high = times[2] + 6713
    walked = low - times[0] - model.WALK_START
    kept = walked // model.NFFT + 1
    build.ready(low, READY_LOW)
    build.ready(high, READY_HIGH)
    build.sync(times[0], 6, 4, transforms=kept, stall=high - low, full=(kept - 1,))
    build.add_sections(build.symbol_sections(6, 5), times[0] + 1500, deadline=times[1] - 1)
    build.sync(times[1], 6, 5, transforms=0)
    build.check(times[1] + 500, "COUNT7", "COUNT6", "STATUS")

    # (6, 6) waits for its half until the cut transform has been read, finds
    # it stale and is cut in turn by (6, 7), whose sections need the half of
    # (6, 5) back at once
    start = high + kept * model.NFFT - walked
    position = times[3] + 1 - start
    if not 300 < position % model.NFFT < model.NFFT - 300 or position >= transforms * model.NFFT:
        raise RuntimeError("the sync of (6, 7) comes too close to a transform boundary of (6, 6)")
    build.sync(times[2], 6, 6, transforms=position // model.NFFT + 1,
               stall=start - times[2] - 1 - model.WALK_START, full=(0,))
    build.add_sections(build.symbol_sections(6, 7), times[2] + 1500, deadline=times[3] - 1)
    build.sync(times[3], 6, 7, full=(0, 23))
    build.check_all(times[3] + 53000)
    build.run.end = times[3] + 53200
    return build.run


def run_reset_core():
    build = Builder("reset_core", 16, watchdog=125000, dut_position=1, inst_id=1)
    times = [START, START + PERIOD, START + 2 * PERIOD]
    build.add_weights(build.subframe_weights(8), POWER_ON)
    build.add_sections(build.symbol_sections(8, 6), POWER_ON, deadline=times[0] - 1)
    # presetn alone leaves the core running; rst_n alone cuts the symbol
    build.run.resets.append((times[0] + 10000, 2))
    cut = times[0] + 30000
    build.run.resets.append((cut, 1))
    build.sync(times[0], 8, 6, full=(11, 12, 13, 14), cut_from=12)
    build.add_weights(build.subframe_weights(9), cut + 600, deadline=times[1] - 1)
    build.add_sections(build.symbol_sections(9, 0), cut + 600, deadline=times[1] - 1)
    build.check(cut + 1500, "ID", "IFFT_SCALE", "STATUS", "TIMING")
    build.write(cut + 1500, "IFFT_SCALE", 0x3E1)
    build.sync(times[1], 9, 0, full=(0,))
    build.check_all(times[1] + 51700)
    # rst_n across the next sync: the timing bus still passes it on
    build.run.resets.append((times[2] - 50, 1))
    build.sync(times[2], 9, 1, ignored=True)
    build.check(times[2] + 600, "TIMING")
    build.run.end = times[2] + 800
    return build.run


def run_apb():
    build = Builder("apb", 17, watchdog=112000, dut_position=2, inst_id=2)
    # the testbench checks reset values and clears before the first event
    base = 10000
    sync = base + 3000
    # one event of each kind for the status bits
    build.add_sections([build.section(14, 0, 0, 0, 0, 1)], base)
    many = [build.section(0, 1, 0, 0, prb, 1) for prb in range(17)]
    build.add_sections(many, base, deadline=sync - 1)
    build.add_weights([build.weight_packet(10, 0, 0, 0, 1)], base)
    build.add_weights([build.weight_packet(0, 0, 0, 0, 100)], base, deadline=sync - 1)
    build.ready(0, READY_LOW)
    build.ready(sync + 52100, READY_HIGH)
    build.sync(sync, 0, 1, transforms=2)
    build.add_sections([build.section(0, 1, 1, 0, 0, 1)], sync + 500)
    build.add_weights([build.weight_packet(0, 1, 0, 0, 1)], sync + 500)
    # single data beats with tlast and no header saturate COUNT2 and COUNT4
    orphan = [(0, 1, 0x0123456789ABCDEF)]
    for chunks in (build.run.sections, build.run.weights):
        chunks.append(Chunk(orphan, sync + 1000, repeat=65000))
        chunks.append(Chunk(orphan, sync + 1000, repeat=600, deadline=sync + 89900))
    build.sync(sync + 52000, 0, 2, expect=False)
    build.run.flags |= FLAG_OPEN_TAIL
    # the stale half of symbol 2 is judged once the transform in flight has finished
    status = model.REGISTERS["STATUS"]
    build.check(sync + 52400, "TIMING", "COUNT0", "COUNT1", "COUNT3", "COUNT7")
    build.run.apb.append(ApbOp(sync + 52400, "model", status, mask=0xBF))
    build.run.apb.append(ApbOp(sync + 52400, "nonzero", model.REGISTERS["COUNT5"]))
    build.check(sync + 58000, "STATUS", "COUNT6")
    # symbol 2 is still being walked, so WGT_MISSING (status bit 5) may rise again
    done = sync + 90000
    build.check(done, "COUNT2", "COUNT4")
    build.write(done, "COUNT4", 0x1234)
    build.write(done, "COUNT2", 0)
    build.check(done, "COUNT2", "COUNT4")
    for value in (0, 0x05, 0xFFFFFFFF):
        build.run.apb.append(ApbOp(done, "model", status, mask=0xDF))
        build.write(done, "STATUS", value)
    build.run.apb.append(ApbOp(done, "model", status, mask=0xDF))
    build.run.end = done + 10
    build.run.quiet_from = base
    return build.run


def run_reset_apb():
    build = Builder("reset_apb", 18, watchdog=150000, dut_position=5, inst_id=0)
    build.run.end = 0
    return build.run


def run_reset_ready():
    build = Builder("reset_ready", 19, watchdog=12000, dut_position=3, inst_id=3)
    # Single data beats with tlast and no header are framing faults, so each
    # stream's ready is high every other cycle. Both streams offer them from
    # 100 cycles before each of three core resets, 401 cycles apart, so that
    # each reset finds the ready in another phase, and the bench keeps
    # offering them for eight edges after rst_n falls.
    orphan = [(0, 1, 0x0123456789ABCDEF)]
    resets = [2000, 2401, 2802]
    for cycle in resets:
        for chunks in (build.run.sections, build.run.weights):
            chunks.append(Chunk(orphan, cycle - 100, repeat=1000))
        build.run.resets.append((cycle, 1))
    # after the last reset both streams take beats again
    after = resets[-1] + 400
    for chunks in (build.run.sections, build.run.weights):
        chunks.append(Chunk(orphan, after, repeat=20))
    build.check_all(after + 200)
    build.run.end = after + 300
    return build.run


RUNS = [run_workload, run_ready, run_errors, run_handover, run_stall, run_reset_core,
        run_apb, run_reset_apb, run_reset_ready]


# Output

def header_lines(title):
    return ["// %s, generated by %s; do not edit" % (title, COMMAND)]


def write_hex(path, title, width, values):
    digits = (width + 3) // 4
    lines = header_lines(title)
    lines += [format(value, "0%dx" % digits) for value in values]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def pack(fields):
    """Concatenate 32-bit fields, first field most significant."""
    value = 0
    for field in fields:
        value = value << 32 | (field & 0xFFFFFFFF)
    return value


def emit(run, folder):
    results = model.simulate(run)
    os.makedirs(folder, exist_ok=True)

    beats = {}
    chunk_rows = {}
    for kind, chunks in (("sec", run.sections), ("wgt", run.weights)):
        beats[kind] = []
        chunk_rows[kind] = []
        # identical chunks share their beats
        offsets = {}
        for chunk in chunks:
            key = tuple(chunk.beats)
            if key not in offsets:
                offsets[key] = len(beats[kind])
                beats[kind].extend(tuser << 65 | tlast << 64 | data
                                   for tuser, tlast, data in chunk.beats)
            chunk_rows[kind].append(pack([chunk.release, chunk.hold, chunk.window, chunk.deadline,
                                          offsets[key], (chunk.repeat - 1) << 16 | len(chunk.beats)]))

    syncs = sorted(run.syncs, key=lambda sync: sync.cycle)
    sync_rows = [pack([sync.cycle, sync.ignored, sync.subframe, sync.symbol]) for sync in syncs]

    samples = []
    expect_rows = []
    for transform in results["transforms"]:
        sync = syncs[transform["sync"]]
        if not sync.expect:
            continue
        offset = 0xFFFFFFFF
        if transform["full"]:
            offset = len(samples)
            samples.extend(transform["words"])
        expect_rows.append(pack([model.crc_words(transform["words"]), offset, transform["sync"],
                                 transform["carrier"], transform["antenna"],
                                 transform["symbol"], int(transform["cut"])]))

    kinds = {"write": 0, "read": 1, "model": 1, "nonzero": 2}
    apb_rows = []
    for op, value in results["apb"]:
        address = run.inst_id << 12 | op.offset
        apb_rows.append(pack([op.cycle, kinds[op.kind], address,
                              op.value if op.kind == "write" else (value or 0),
                              op.mask, int(op.error)]))

    reset_rows = [pack([cycle, which]) for cycle, which in sorted(run.resets)]
    ready_rows = [pack([cycle, mode, parameter]) for cycle, mode, parameter in sorted(run.ready)]
    latency_rows = [pack([sync, slack]) for sync, slack in getattr(run, "latency_check", [])]

    parameters = [run.watchdog, run.dut_position, run.inst_id, run.flags, len(sync_rows),
                  len(chunk_rows["sec"]), len(chunk_rows["wgt"]), len(apb_rows),
                  len(ready_rows), len(expect_rows), len(reset_rows), run.end,
                  len(latency_rows), getattr(run, "quiet_from", 0)]
    write_hex(os.path.join(folder, "run.hex"), "run parameters", 32, parameters)
    write_hex(os.path.join(folder, "sync.hex"), "syncs: cycle, ignored, subframe, symbol",
              128, sync_rows)
    for kind in ("sec", "wgt"):
        write_hex(os.path.join(folder, kind + "_chunk.hex"),
                  "chunks: release, hold, window, deadline, first beat, {repeats - 1, beats}", 192,
                  chunk_rows[kind])
        write_hex(os.path.join(folder, kind + "_beat.hex"), "beats: tuser, tlast, tdata",
                  66, beats[kind])
    write_hex(os.path.join(folder, "expect.hex"),
              "transforms: crc, sample offset, sync, carrier, antenna, symbol, cut", 224,
              expect_rows)
    write_hex(os.path.join(folder, "samples.hex"), "samples: {0, i, 0, q}", 32, samples)
    write_hex(os.path.join(folder, "apb.hex"),
              "register accesses: cycle, kind, address, value, mask, error", 192, apb_rows)
    write_hex(os.path.join(folder, "ready.hex"), "iq_ready schedule: cycle, mode, parameter",
              96, ready_rows)
    write_hex(os.path.join(folder, "reset.hex"), "resets: cycle, which", 64, reset_rows)
    write_hex(os.path.join(folder, "latency.hex"), "latency checks: sync, reference sync", 64,
              latency_rows)
    return results, expect_rows, samples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    for make in RUNS:
        run = make()
        if args.only and run.name not in args.only:
            continue
        results, expect_rows, samples = emit(run, os.path.join(args.out, run.name))
        print("%-11s syncs %d, transforms %d, full samples %d, register checks %d, end %d"
              % (run.name, len(run.syncs), len(expect_rows), len(samples), len(results["apb"]),
                 run.end))


if __name__ == "__main__":
    main()
