"""Bit-exact reference model of the fhgw downlink converter.

Stream events carry the cycle in which the testbench offers them, so that a
section or weight packet can be judged against the halves and sets in use.
"""

import math
import zlib

import numpy as np

CARRIERS = 3
ANTENNAS = 8
PRBS = 100
NFFT = 2048
SLOTS = 16
WORDS_PER_CARRIER = ANTENNAS * PRBS

# Walk and hand-back estimates in cycles, used only to order events that the
# generator keeps far from these instants.
WALK_START = 8
HANDBACK_DELAY = 64

EVENTS = ("SEC_LATE", "SEC_OVERFLOW", "SEC_FRAMING", "WGT_LATE", "WGT_ORDER",
          "WGT_MISSING", "HALF_STALE", "OVERRUN")
EVENT = {name: number for number, name in enumerate(EVENTS)}


# Integer arithmetic

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev11(value):
    return int(format(value, "011b")[::-1], 2)


# Resource element to frequency-domain sample

def point(index, modulation, csf):
    bits = modulation + 1
    code_i = signed(index >> bits, bits)
    code_q = signed(index, bits)
    factor = 1 << (4 - bits)
    return (2 * code_i + csf) * factor, (2 * code_q + csf) * factor


def scaled_point(index, modulation, csf, mantissa, exponent):
    point_i, point_q = point(index, modulation, csf)
    return rnd(point_i * mantissa, exponent), rnd(point_q * mantissa, exponent)


def weighted_sum(layer0, layer1, weight):
    si0, sq0 = layer0
    si1, sq1 = layer1
    wi0, wq0, wi1, wq1, exponent = weight
    real = wi0 * si0 - wq0 * sq0 + wi1 * si1 - wq1 * sq1
    imag = wi0 * sq0 + wq0 * si0 + wi1 * sq1 + wq1 * si1
    return sat(rnd(real, 7 + exponent), 16), sat(rnd(imag, 7 + exponent), 16)


def element_bin(element):
    return 1448 + element if element < 600 else element - 599


# Inverse FFT

def twiddle(size, exponent):
    angle = 2 * math.pi * exponent / size
    cos = sat(math.floor(32768 * math.cos(angle) + 0.5), 16)
    sin = sat(math.floor(32768 * math.sin(angle) + 0.5), 16)
    return cos, sin


ROTATION = (0, 2, 1, 3)


def _stage_twiddles():
    """Per stage, the positions that take a twiddle and its (C, S)."""
    tables = {}
    positions = np.arange(NFFT)
    for stage in (2, 4, 6, 8, 10):
        half = 1 << stage
        if stage < 10:
            quarter = (positions >> stage) & 3
            exponent = (positions & (half - 1)) * np.array(ROTATION)[quarter]
            size = 4 * half
        else:
            exponent = np.where(positions >> 10 & 1, positions & 1023, 0)
            size = 2048
        cos = np.zeros(NFFT, dtype=np.int64)
        sin = np.zeros(NFFT, dtype=np.int64)
        for position in range(NFFT):
            if exponent[position]:
                cos[position], sin[position] = twiddle(size, int(exponent[position]))
        tables[stage] = (exponent != 0, cos, sin)
    return tables


TWIDDLES = _stage_twiddles()


def _sat_array(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def _rnd_array(values, shift):
    return (values + (1 << (shift - 1))) >> shift


def ifft(stream_real, stream_imag, scale, stages=11):
    """Transform 2,048 samples given in stream (bit-reversed) order; stages
    below 11 stop after that many stages."""
    real = np.array(stream_real, dtype=np.int64)
    imag = np.array(stream_imag, dtype=np.int64)
    positions = np.arange(NFFT)
    for stage in range(stages):
        half = 1 << stage
        if stage in TWIDDLES:
            active, cos, sin = TWIDDLES[stage]
            new_real = _sat_array(_rnd_array(real * cos - imag * sin, 15), 16)
            new_imag = _sat_array(_rnd_array(real * sin + imag * cos, 15), 16)
            real = np.where(active, new_real, real)
            imag = np.where(active, new_imag, imag)
        if stage % 2 == 1:
            rotate = ((positions >> (stage - 1)) & 3) == 3
            real, imag = (np.where(rotate, _sat_array(-imag, 16), real),
                          np.where(rotate, real, imag))
        real = real.reshape(-1, 2, half)
        imag = imag.reshape(-1, 2, half)
        sums = (real[:, 0, :] + real[:, 1, :], imag[:, 0, :] + imag[:, 1, :])
        diffs = (real[:, 0, :] - real[:, 1, :], imag[:, 0, :] - imag[:, 1, :])
        # half-up rounding of 32767 - (-32768) gives 32768, so it saturates too
        if scale >> stage & 1:
            sums = tuple(_sat_array(_rnd_array(part, 1), 16) for part in sums)
            diffs = tuple(_sat_array(_rnd_array(part, 1), 16) for part in diffs)
        else:
            sums = tuple(_sat_array(part, 16) for part in sums)
            diffs = tuple(_sat_array(part, 16) for part in diffs)
        real = np.stack((sums[0], diffs[0]), axis=1).reshape(-1)
        imag = np.stack((sums[1], diffs[1]), axis=1).reshape(-1)
    return real, imag


def ifft_reference(stream, scale):
    """The same transform with plain integers, one position at a time."""
    data = [tuple(value) for value in stream]
    for stage in range(11):
        half = 1 << stage
        if stage in (2, 4, 6, 8, 10):
            for position in range(NFFT):
                if stage < 10:
                    quarter = (position >> stage) & 3
                    exponent = (position & (half - 1)) * ROTATION[quarter]
                    size = 4 * half
                else:
                    exponent = position & 1023 if position >> 10 & 1 else 0
                    size = 2048
                if exponent == 0:
                    continue
                cos, sin = twiddle(size, exponent)
                real, imag = data[position]
                data[position] = (sat(rnd(real * cos - imag * sin, 15), 16),
                                  sat(rnd(real * sin + imag * cos, 15), 16))
        if stage % 2 == 1:
            for position in range(NFFT):
                if (position >> (stage - 1)) & 3 == 3:
                    real, imag = data[position]
                    data[position] = (sat(-imag, 16), real)
        for group in range(0, NFFT, 2 * half):
            for offset in range(half):
                upper = data[group + offset]
                lower = data[group + offset + half]
                total = (upper[0] + lower[0], upper[1] + lower[1])
                difference = (upper[0] - lower[0], upper[1] - lower[1])
                if scale >> stage & 1:
                    total = (sat(rnd(total[0], 1), 16), sat(rnd(total[1], 1), 16))
                    difference = (sat(rnd(difference[0], 1), 16), sat(rnd(difference[1], 1), 16))
                else:
                    total = (sat(total[0], 16), sat(total[1], 16))
                    difference = (sat(difference[0], 16), sat(difference[1], 16))
                data[group + offset] = total
                data[group + offset + half] = difference
    return data


def egress(real, imag):
    """16 to 15 bits, as numpy arrays."""
    return _sat_array(_rnd_array(real, 1), 15), _sat_array(_rnd_array(imag, 1), 15)


def sample_words(out_real, out_imag):
    """Samples as the testbench packs them: {0, i[14:0], 0, q[14:0]}."""
    return [((int(i) & 0x7FFF) << 16) | (int(q) & 0x7FFF) for i, q in zip(out_real, out_imag)]


def crc_words(words):
    data = b"".join(word.to_bytes(4, "little") for word in words)
    return zlib.crc32(data) & 0xFFFFFFFF


# Stream formats

def section_header(symbol, subframe, carrier, layer, csf, modulation, first, count,
                   mantissa, exponent, spare=0):
    """Header beat; spare fills the bits that the interface ignores."""
    word = (symbol | subframe << 4 | carrier << 8 | layer << 10 | csf << 11
            | modulation << 12 | first << 16 | count << 24 | mantissa << 32
            | exponent << 44)
    ignored = (0x3 << 14) | (1 << 23) | (1 << 31) | (1 << 43) | (0xFFFF << 48)
    return word | (spare & ignored)


def section_beats(indices, spare=0):
    """Data beats for 12*N indices; spare fills the ignored top of an odd tail."""
    beats = []
    for start in range(0, len(indices), 8):
        chunk = indices[start:start + 8]
        word = 0
        for position, index in enumerate(chunk):
            word |= (index & 0xFF) << (8 * position)
        if len(chunk) == 4:
            word |= (spare & 0xFFFFFFFF) << 32
        beats.append(word)
    return beats


def weight_header(subframe, carrier, antenna, first, count):
    return subframe << 4 | carrier << 8 | antenna << 10 | first << 16 | count << 24


def weight_beat(weight):
    wi0, wq0, wi1, wq1, exponent = weight
    return ((wi0 & 0xFF) | (wq0 & 0xFF) << 8 | (wi1 & 0xFF) << 16 | (wq1 & 0xFF) << 24
            | exponent << 32)


def parse_section_header(word):
    return dict(symbol=word & 15, subframe=word >> 4 & 15, carrier=word >> 8 & 3,
                layer=word >> 10 & 1, csf=word >> 11 & 1, modulation=word >> 12 & 3,
                first=word >> 16 & 0x7F, count=word >> 24 & 0x7F,
                mantissa=word >> 32 & 0x7FF, exponent=word >> 44 & 15)


def parse_weight_header(word):
    return dict(subframe=word >> 4 & 15, carrier=word >> 8 & 3, antenna=word >> 10 & 7,
                first=word >> 16 & 0x7F, count=word >> 24 & 0x7F)


def fields_valid(fields, kind):
    if fields["subframe"] > 9 or fields["carrier"] >= CARRIERS:
        return False
    if kind == "section" and fields["symbol"] > 13:
        return False
    if fields["first"] > 99 or not 1 <= fields["count"] <= 100:
        return False
    return fields["first"] + fields["count"] <= 100



def framed(header, data, tlast_at=None):
    """A packet's beats as (tuser, tlast, tdata), tlast on the last data beat."""
    beats = [(1, 0, header)]
    last = len(data) - 1 if tlast_at is None else tlast_at
    for position, word in enumerate(data):
        beats.append((0, 1 if position == last else 0, word))
    return beats


def section_beat_count(count):
    return (12 * count + 7) // 8


# Run description

class Chunk:
    """Beats that the testbench offers back to back on one stream.

    Each beat is (tuser, tlast, tdata).  The first beat is offered no earlier
    than `release`.  With `hold`, the last beat is offered no earlier than
    that cycle and must be taken within `window` cycles of it (-1: any
    time).  With `deadline`, the last beat must be taken by that cycle.
    """

    def __init__(self, beats, release, hold=0, window=-1, deadline=0, repeat=1):
        self.beats = beats
        # the beats are offered this many times over
        self.repeat = repeat
        self.release = release
        self.hold = hold
        self.window = window
        self.deadline = deadline


class Sync:
    def __init__(self, cycle, subframe, symbol, transforms=None, stall=0, full=(),
                 cut_from=None, ignored=False, expect=True):
        self.cycle = cycle
        # the testbench checks this symbol's samples
        self.expect = expect
        # a sync that reaches the block while its core is in reset
        self.ignored = ignored
        self.subframe = subframe
        self.symbol = symbol
        # transforms sent when the next sync cuts this symbol short; 0 for a
        # symbol whose walk has not started by then
        self.transforms = transforms
        # cycles without advance until the last transform's reads are done,
        # which delay the hand-back
        self.stall = stall
        # transform numbers whose samples are kept in full
        self.full = set(full)
        # transforms from this number on may be cut by a reset
        self.cut_from = cut_from


class ApbOp:
    """A register access of the testbench's master, started in `cycle`.

    kind is "write", "read" (value given) or "model" (value from the model).
    """

    def __init__(self, cycle, kind, offset, value=0, error=False, mask=0xFFFFFFFF):
        self.cycle = cycle
        self.kind = kind
        self.offset = offset
        self.value = value
        self.error = error
        self.mask = mask


class Run:
    def __init__(self, name, watchdog, dut_position=0, inst_id=0):
        self.name = name
        self.watchdog = watchdog
        self.dut_position = dut_position
        self.inst_id = inst_id
        self.syncs = []
        self.sections = []
        self.weights = []
        self.apb = []
        self.ready = [(0, 0, 0)]
        # (cycle, which): bit 0 rst_n, bit 1 presetn of the block, bit 2 of the neighbours
        self.resets = []
        self.flags = 0
        self.end = 0


REGISTERS = {"ID": 0x000, "SCRATCH": 0x004, "IFFT_SCALE": 0x008, "STATUS": 0x00C,
             "TIMING": 0x010}
REGISTERS.update({"COUNT%d" % number: 0x020 + 4 * number for number in range(8)})


# Hand-over and datapath state

class Half:
    def __init__(self):
        self.tag = None
        self.free_at = 0
        self.clear()

    def clear(self):
        # (carrier, layer, prb) -> (indices, modulation, csf, slot)
        self.words = {}
        self.written = set()
        self.slots = {}
        self.scales = {}


class WeightSet:
    def __init__(self):
        self.tag = None
        # None while in use with no hand-back known yet
        self.free_at = 0
        self.clear()

    def clear(self):
        self.words = {}
        self.count = [0] * CARRIERS


INFINITY = 1 << 62
# 16 pclk periods in whole clk cycles
RESET_CYCLES = 137


class Parser:
    """Beat-level framing of one stream, as the interface specification gives it.

    A header always starts a new packet, and a tlast ends a discard.
    """

    def __init__(self, kind):
        self.kind = kind
        self.state = "idle"
        self.fields = None
        self.data = []
        self.expected = 0


class Converter:
    """Protocol and arithmetic state of one instance."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.halves = [Half(), Half()]
        self.sets = [WeightSet(), WeightSet()]
        self.counters = [0] * 8
        self.status = 0
        self.scratch = 0
        self.ifft_scale = 0x7FF
        self.timing = 0
        self.last_subframe = None
        self.set_in_use = None
        self.complete = [False] * CARRIERS

    def count(self, name, times=1):
        number = EVENT[name]
        if times:
            self.counters[number] = min(0xFFFF, self.counters[number] + times)
            self.status |= 1 << number

    def register(self, offset):
        if offset == 0x000:
            return 0x46480001
        if offset == 0x004:
            return self.scratch
        if offset == 0x008:
            return self.ifft_scale
        if offset == 0x00C:
            return self.status
        if offset == 0x010:
            return self.timing
        if 0x020 <= offset <= 0x03C:
            return self.counters[(offset - 0x020) // 4]
        raise KeyError(offset)

    def write(self, offset, value):
        if offset == 0x004:
            self.scratch = value
        elif offset == 0x008:
            self.ifft_scale = value & 0x7FF
        elif offset == 0x00C:
            self.status &= ~value & 0xFF
        elif 0x020 <= offset <= 0x03C:
            self.counters[(offset - 0x020) // 4] = 0

    def half_busy(self, half, cycle):
        return half.free_at > cycle

    def set_busy(self, weight_set, cycle):
        return weight_set.free_at is None or weight_set.free_at > cycle

    # Sections

    def section_header(self, fields, cycle):
        """Judge a valid header.  Returns "late", "wait", "overflow" or "take"."""
        half = self.halves[fields["symbol"] & 1]
        tag = (fields["subframe"], fields["symbol"])
        if self.half_busy(half, cycle):
            if half.tag == tag:
                self.count("SEC_LATE")
                return "late"
            return "wait"
        if half.tag != tag:
            half.tag = tag
            half.clear()
        key = (fields["carrier"], fields["layer"])
        if half.slots.get(key, 0) >= SLOTS:
            self.count("SEC_OVERFLOW")
            return "overflow"
        return "take"

    def section_slot(self, fields):
        """A section takes its slot when its header is accepted and keeps it
        if it is dropped later."""
        half = self.halves[fields["symbol"] & 1]
        key = (fields["carrier"], fields["layer"])
        slot = half.slots.get(key, 0)
        half.slots[key] = slot + 1
        return slot

    def section_done(self, fields, data, last_cycle, strobes):
        tag = (fields["subframe"], fields["symbol"])
        for strobe_cycle, strobe_tag in strobes:
            if strobe_tag == tag and strobe_cycle <= last_cycle and strobe_cycle > fields["_header_cycle"]:
                self.count("SEC_LATE")
                return
        half = self.halves[fields["symbol"] & 1]
        key = (fields["carrier"], fields["layer"])
        slot = fields["_slot"]
        half.scales[key + (slot,)] = (fields["mantissa"], fields["exponent"])
        indices = []
        for word in data:
            indices.extend((word >> (8 * position)) & 0xFF for position in range(8))
        for offset in range(fields["count"]):
            prb = fields["first"] + offset
            half.words[key + (prb,)] = (indices[12 * offset:12 * offset + 12],
                                        fields["modulation"], fields["csf"], slot)
            half.written.add(key + (prb,))

    # Weights

    def weight_header(self, fields, cycle):
        weight_set = self.sets[fields["subframe"] & 1]
        if self.set_busy(weight_set, cycle):
            if weight_set.tag == fields["subframe"]:
                self.count("WGT_LATE")
                return "late"
            return "wait"
        if weight_set.tag != fields["subframe"]:
            weight_set.tag = fields["subframe"]
            weight_set.clear()
        return "take"

    def weight_word(self, fields, position, word):
        weight_set = self.sets[fields["subframe"] & 1]
        carrier = fields["carrier"]
        prb = fields["first"] + position
        expected = weight_set.count[carrier]
        if expected < WORDS_PER_CARRIER and (fields["antenna"], prb) == divmod(expected, PRBS):
            weight_set.words[(carrier, fields["antenna"], prb)] = (
                signed(word, 8), signed(word >> 8, 8), signed(word >> 16, 8),
                signed(word >> 24, 8), word >> 32 & 15)
            weight_set.count[carrier] += 1
        else:
            self.count("WGT_ORDER")

    # Symbols

    def sync(self, sync, next_cycle):
        """Start the symbol of a sync; returns its transforms as
        (carrier, antenna, words)."""
        strobe = sync.cycle + 1
        subframe, symbol = sync.subframe, sync.symbol
        self.timing = symbol | subframe << 4 | 1 << 8
        if self.last_subframe is None or subframe != self.last_subframe:
            if self.set_in_use is not None:
                old = self.sets[self.set_in_use]
                if old.free_at is None or old.free_at > strobe:
                    old.free_at = strobe
            self.set_in_use = subframe & 1
            weight_set = self.sets[self.set_in_use]
            weight_set.free_at = None
            self.complete = [weight_set.tag == subframe and weight_set.count[carrier] == WORDS_PER_CARRIER
                             for carrier in range(CARRIERS)]
        self.last_subframe = subframe
        weight_set = self.sets[self.set_in_use]
        half = self.halves[symbol & 1]
        stale = half.tag != (subframe, symbol)
        if stale:
            self.count("HALF_STALE")
        transforms = CARRIERS * ANTENNAS if sync.transforms is None else sync.transforms
        walk_end = strobe + WALK_START + transforms * NFFT + sync.stall + HANDBACK_DELAY
        if sync.transforms == 0:
            # dropped before its walk starts, so the next sync hands the half back at once
            walk_end = next_cycle + 2
        half.free_at = walk_end
        if symbol == 13:
            weight_set.free_at = walk_end
        sent = []
        for number in range(transforms):
            carrier, antenna = divmod(number, ANTENNAS)
            if not self.complete[carrier]:
                self.count("WGT_MISSING")
                words = [0] * NFFT
            elif stale:
                words = [0] * NFFT
            else:
                words = self.transform(half, weight_set, carrier, antenna)
            sent.append((carrier, antenna, words))
        return sent

    def frequency_samples(self, half, weight_set, carrier, antenna):
        real = [0] * NFFT
        imag = [0] * NFFT
        for element in range(12 * PRBS):
            prb = element // 12
            layers = []
            for layer in (0, 1):
                key = (carrier, layer, prb)
                if key not in half.written:
                    layers.append((0, 0))
                    continue
                indices, modulation, csf, slot = half.words[key]
                mantissa, exponent = half.scales[(carrier, layer, slot)]
                layers.append(scaled_point(indices[element % 12], modulation, csf,
                                           mantissa, exponent))
            weight = weight_set.words[(carrier, antenna, prb)]
            bin_number = element_bin(element)
            real[bin_number], imag[bin_number] = weighted_sum(layers[0], layers[1], weight)
        return real, imag

    def transform(self, half, weight_set, carrier, antenna):
        real, imag = self.frequency_samples(half, weight_set, carrier, antenna)
        order = [bitrev11(position) for position in range(NFFT)]
        out_real, out_imag = ifft([real[b] for b in order], [imag[b] for b in order],
                                  self.ifft_scale)
        return sample_words(*egress(out_real, out_imag))


# Run simulation

class StreamState:
    def __init__(self, kind, chunks):
        self.kind = kind
        self.chunks = chunks
        self.chunk = 0
        self.beat = 0
        self.time = 0
        self.parser = Parser(kind)
        self.blocked_until = 0

    def next_time(self):
        if self.chunk >= len(self.chunks):
            return INFINITY
        chunk = self.chunks[self.chunk]
        time = max(self.time, self.blocked_until)
        if self.beat == 0:
            time = max(time, chunk.release)
        if self.beat == len(chunk.beats) * chunk.repeat - 1 and chunk.hold:
            time = max(time, chunk.hold)
        return time


def simulate(run):
    """Expected transforms per sync and register values per APB read."""
    model = Converter()
    syncs = sorted(run.syncs, key=lambda sync: sync.cycle)
    strobes = [(sync.cycle + 1, (sync.subframe, sync.symbol)) for sync in syncs]
    streams = [StreamState("section", run.sections), StreamState("weight", run.weights)]
    apb = sorted(run.apb, key=lambda op: op.cycle)
    resets = sorted(run.resets)
    results = {"transforms": [], "apb": []}
    sync_index = 0
    apb_index = 0
    reset_index = 0

    while True:
        candidates = []
        if sync_index < len(syncs):
            # a beat taken in the cycle of the sync at the north port is before the strobe
            candidates.append((syncs[sync_index].cycle + 1, 1, "sync"))
        if apb_index < len(apb):
            candidates.append((apb[apb_index].cycle, 0, "apb"))
        if reset_index < len(resets):
            candidates.append((resets[reset_index][0], 0, "reset"))
        for number, stream in enumerate(streams):
            time = stream.next_time()
            if time < INFINITY:
                candidates.append((time, -2 + number, stream))
        if not candidates:
            break
        time, _, what = min(candidates, key=lambda item: (item[0], item[1]))

        if what == "sync":
            sync = syncs[sync_index]
            if sync.ignored:
                sync_index += 1
                continue
            following = syncs[sync_index + 1].cycle if sync_index + 1 < len(syncs) else INFINITY
            if sync_index and syncs[sync_index - 1].transforms is not None:
                model.count("OVERRUN")
            sent = model.sync(sync, following)
            for number, (carrier, antenna, words) in enumerate(sent):
                results["transforms"].append(dict(sync=sync_index, carrier=carrier, antenna=antenna,
                                                  symbol=sync.symbol, words=words,
                                                  full=number in sync.full,
                                                  cut=sync.cut_from is not None and number >= sync.cut_from))
            sync_index += 1
            for stream in streams:
                if stream.blocked_until == INFINITY:
                    stream.blocked_until = time + 1
            continue

        if what == "apb":
            op = apb[apb_index]
            apb_index += 1
            if op.kind == "write":
                model.write(op.offset, op.value)
                results["apb"].append((op, None))
            elif op.kind == "model":
                results["apb"].append((op, model.register(op.offset)))
            else:
                results["apb"].append((op, op.value))
            continue

        if what == "reset":
            start, which = resets[reset_index]
            end = start + RESET_CYCLES + 1
            reset_index += 1
            if not which & 1:
                continue
            model.reset()
            for stream in streams:
                # the bench drops the chunk in flight and all released before the reset ends
                while stream.chunk < len(stream.chunks) and stream.chunks[stream.chunk].release < end:
                    stream.chunk += 1
                stream.beat = 0
                stream.parser = Parser(stream.kind)
                stream.time = end
                stream.blocked_until = 0
            continue

        step_stream(model, what, time, strobes, results)

    return results


def step_stream(model, stream, time, strobes, results):
    chunk = stream.chunks[stream.chunk]
    tuser, tlast, word = chunk.beats[stream.beat % len(chunk.beats)]
    parser = stream.parser

    if tuser:
        if parser.state == "packet":
            framing_fault(model, stream.kind)
        fields = (parse_section_header(word) if stream.kind == "section"
                  else parse_weight_header(word))
        if not fields_valid(fields, stream.kind):
            framing_fault(model, stream.kind)
            parser.state = "idle" if tlast else "discard"
        else:
            verdict = (model.section_header(fields, time) if stream.kind == "section"
                       else model.weight_header(fields, time))
            if verdict == "wait":
                half_or_set = (model.halves[fields["symbol"] & 1] if stream.kind == "section"
                               else model.sets[fields["subframe"] & 1])
                free = half_or_set.free_at
                stream.blocked_until = INFINITY if free is None else free
                if free is not None and free <= time:
                    raise RuntimeError("wait verdict on a free resource")
                return
            fields["_header_cycle"] = time
            if stream.kind == "section" and verdict == "take":
                fields["_slot"] = model.section_slot(fields)
            parser.fields = fields
            parser.verdict = verdict
            parser.data = []
            parser.expected = (section_beat_count(fields["count"]) if stream.kind == "section"
                               else fields["count"])
            parser.state = "packet"
            if tlast:
                framing_fault(model, stream.kind)
                parser.state = "idle"
    else:
        if parser.state == "idle":
            framing_fault(model, stream.kind)
            parser.state = "idle" if tlast else "discard"
        elif parser.state == "discard":
            if tlast:
                parser.state = "idle"
        else:
            position = len(parser.data)
            parser.data.append(word)
            last = len(parser.data) == parser.expected
            if stream.kind == "weight" and parser.verdict == "take" and not (tlast and not last):
                model.weight_word(parser.fields, position, word)
            if tlast != last:
                framing_fault(model, stream.kind)
                parser.state = "idle" if tlast else "discard"
            elif last:
                if stream.kind == "section" and parser.verdict == "take":
                    model.section_done(parser.fields, parser.data, time, strobes)
                parser.state = "idle"

    stream.time = time + 1
    stream.beat += 1
    if stream.beat == len(chunk.beats) * chunk.repeat:
        stream.chunk += 1
        stream.beat = 0


def framing_fault(model, kind):
    model.count("SEC_FRAMING" if kind == "section" else "WGT_ORDER")
