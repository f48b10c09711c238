# ============================================================================
# ldm_model.py : bit-exact reference model of the data path
# ============================================================================

import bisect
import math
import random
from collections import deque, namedtuple
from dataclasses import dataclass

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------


def allowed_prb(n_prb):
    m = n_prb
    for p in (2, 3, 5):
        while m > 0 and m % p == 0:
            m //= p
    return 1 <= n_prb <= 160 and m == 1


SIZES = [n for n in range(1, 161) if allowed_prb(n)]


def radix_plan(n_points):
    a = b = c = 0
    n = n_points
    while n % 2 == 0:
        a += 1
        n //= 2
    while n % 3 == 0:
        b += 1
        n //= 3
    while n % 5 == 0:
        c += 1
        n //= 5
    assert n == 1 and a >= 2
    return [5] * c + [3] * b + [4] * (a // 2) + ([2] if a % 2 else [])


def phase_step(n_points):
    return round(2**32 / n_points)


# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------


def rnd(value, shift):
    if shift <= 0:
        return value << (-shift)
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return magnitude if value >= 0 else -magnitude


def sat(value, width):
    limit = (1 << (width - 1)) - 1
    return max(-limit, min(limit, value))


def bits(value):
    return value.bit_length()


def parity(value):
    return bin(value).count("1") & 1


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


# ---------------------------------------------------------------------------
# Twiddles
# ---------------------------------------------------------------------------

COARSE = [(round(32767 * math.cos(2 * math.pi * c / 512)),
           round(32767 * math.sin(2 * math.pi * c / 512))) for c in range(128)]
FINE = [(round(32767 * math.cos(2 * math.pi * f / 65536)),
         round(32767 * math.sin(2 * math.pi * f / 65536))) for f in range(128)]


def twiddle(e, n_points):
    phase = (e * phase_step(n_points)) % 2**32
    index = ((phase + 2**15) % 2**32) >> 16
    quadrant = index >> 14
    coarse = COARSE[(index >> 7) & 127]
    fine = FINE[index & 127]
    product = cmul(coarse, fine)
    pr = rnd(product[0], 15)
    pi = rnd(product[1], 15)
    return [(pr, pi), (-pi, pr), (-pr, -pi), (pi, -pr)][quadrant]


def butterfly_constant(m, radix):
    return (round(32768 * math.cos(2 * math.pi * m / radix)),
            round(32768 * math.sin(2 * math.pi * m / radix)))


# ---------------------------------------------------------------------------
# Inverse DFT
# ---------------------------------------------------------------------------


def stage_shift(in_max, radix, last):
    headroom = 3
    if last:
        headroom = {2: 1, 4: 2}[radix]
    return max(0, bits(in_max) + headroom - 15)


def segment_stride(n_points, radix):
    return 8 * -(-n_points // (8 * radix))


def idft(points, in_max):
    """points: list of N (I, Q) tuples in natural order; in_max: the writer's
    largest |I| or |Q|. Returns (x, exponent, shifts, stores), where stores
    lists each stage's work-buffer contents as {point address: (I, Q)}."""
    n_points = len(points)
    plan = radix_plan(n_points)
    stages = len(plan)
    spans = [1]
    for radix in plan:
        spans.append(spans[-1] * radix)
    strides = [n_points // span for span in spans]

    current = {(k, 0): points[k] for k in range(n_points)}
    largest = in_max
    shifts = []
    stores = []
    for q in range(1, stages + 1):
        radix = plan[q - 1]
        r = strides[q]
        span_in = spans[q - 1]
        last = q == stages
        shift = stage_shift(largest, radix, last)
        shifts.append(shift)
        constants = [butterfly_constant(m, radix) for m in range(radix)]
        stride_out = segment_stride(n_points, radix)
        result = {}
        store = {}
        largest = 0
        for k in range(r):
            for ell in range(span_in):
                inputs = [current[(k + s * r, ell)] for s in range(radix)]
                for t in range(radix):
                    acc_re = 0
                    acc_im = 0
                    for s in range(radix):
                        w = constants[(s * t) % radix]
                        term = cmul(inputs[s], w)
                        acc_re += term[0]
                        acc_im += term[1]
                    y = (sat(rnd(acc_re, 15 + shift), 16),
                         sat(rnd(acc_im, 15 + shift), 16))
                    f = ell + t * span_in
                    if not last:
                        r_next = strides[q + 1]
                        e = ((k // r_next) * r_next * f) % n_points
                        z = cmul(y, twiddle(e, n_points))
                        y = (sat(rnd(z[0], 15), 16), sat(rnd(z[1], 15), 16))
                    result[(k, f)] = y
                    store[t * stride_out + k + ell * r] = y
                    largest = max(largest, abs(y[0]), abs(y[1]))
        current = result
        stores.append(store)
    x = [current[(0, f)] for f in range(n_points)]
    return x, sum(shifts), shifts, stores


# ---------------------------------------------------------------------------
# Weight unit
# ---------------------------------------------------------------------------

RECIPROCAL = [round(2**22 / (64 + i)) for i in range(64)] + [32768]
AMPLITUDE = {1: 11585, 2: 5181, 3: 2528, 4: 1257}
AMPLITUDE_SQUARED = {1: 65536, 2: 13107, 3: 3121, 4: 771}


def sqrt_scale(n_points):
    return round(4096 * math.sqrt(n_points))


def weight(err_sum, n_points, m):
    """weight(err_sum, n_points, m) -> (gm, shift, step)

    err_sum is the layer symbol's MMSE sum, n_points its size N (not the
    table index) and m = qm_code + 1. gm is the 16-bit gain mantissa, shift
    the gain shift before the block exponent (gain_shift in the RTL) and step
    the threshold step D. A sum of 0 is taken as 1."""
    esum = max(1, err_sum)
    k = bits(esum) - 1
    u = esum << (18 - k)
    index = (u >> 12) & 63
    fraction = u & 4095
    seed = RECIPROCAL[index]
    reciprocal = seed - rnd((seed - RECIPROCAL[index + 1]) * fraction, 12)

    product = reciprocal * sqrt_scale(n_points) * AMPLITUDE[m]
    width = bits(product)
    gm = product >> (width - 16)
    shift = 44 + k + 16 - width

    step = min(16383, rnd(n_points * AMPLITUDE_SQUARED[m] * reciprocal, 22 + k))
    return gm, shift, step


def gain_shift(shift, exponent):
    """gain_shift(shift, exponent) -> gs, the demapper's final shift."""
    return min(47, max(0, shift - exponent))


# ---------------------------------------------------------------------------
# Demapper
# ---------------------------------------------------------------------------


def llr_axis(value, gm, gs, step, m):
    """llr_axis(value, gm, gs, step, m) -> [L_0, ..., L_(m-1)] saturated to
    8 bits, for the I or Q value of one point."""
    levels = [sat(rnd(value * gm, gs), 18)]
    for i in range(1, m):
        levels.append((step << (m - i)) - abs(levels[-1]))
    return [sat(level, 8) for level in levels]


def llr_values(point, gm, gs, step, m):
    """llr_values((I, Q), gm, gs, step, m) -> the 2m LLRs of one point in NR
    bit order (b0 from I, b1 from Q, b2 from I, ...), before descrambling."""
    in_phase = llr_axis(point[0], gm, gs, step, m)
    quadrature = llr_axis(point[1], gm, gs, step, m)
    values = []
    for i in range(m):
        values.append(in_phase[i])
        values.append(quadrature[i])
    return values


# ---------------------------------------------------------------------------
# Gold sequence
# ---------------------------------------------------------------------------

GOLD_OFFSET = 1600
GOLD_MASK = (1 << 31) - 1


def gold_step_x1(state):
    feedback = (state ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def gold_step_x2(state):
    feedback = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def gold_x2_matrix(steps=GOLD_OFFSET):
    """gold_x2_matrix(steps) -> 31 row masks. Bit j of the x2 state after
    the given number of steps is the parity of (c_init & row[j]). State bit j
    holds x2(n + j)."""
    columns = []
    for i in range(31):
        state = 1 << i
        for _ in range(steps):
            state = gold_step_x2(state)
        columns.append(state)
    return [sum(((columns[i] >> j) & 1) << i for i in range(31)) for j in range(31)]


def gold_x1_state(steps=GOLD_OFFSET):
    """gold_x1_state(steps) -> x1 state after the given number of steps."""
    state = 1
    for _ in range(steps):
        state = gold_step_x1(state)
    return state


X2_MATRIX = gold_x2_matrix()
X1_START = gold_x1_state()


def gold_bits(c_init, start, count):
    """gold_bits(c_init, start, count) -> [c(start), ..., c(start+count-1)],
    the sequence of TS 38.211, clause 5.2.1, with Nc = 1,600. The first
    1,600 steps of x2 are taken with the fixed matrix, as in the RTL."""
    x1 = X1_START
    x2 = 0
    for j, row in enumerate(X2_MATRIX):
        x2 |= parity(c_init & row) << j

    sequence = []
    for n in range(start + count):
        if n >= start:
            sequence.append((x1 ^ x2) & 1)
        x1 = gold_step_x1(x1)
        x2 = gold_step_x2(x2)
    return sequence


# ---------------------------------------------------------------------------
# Deinterleave writer
# ---------------------------------------------------------------------------

LlrBeat = namedtuple("LlrBeat", "last layer mask addr lanes")


def code_blocks(n_re, n_cb):
    """code_blocks(n_re, n_cb) -> (starts, sizes) of the C code blocks of a
    codeword of n_re REs, in REs."""
    low = n_re // n_cb
    extra = n_re % n_cb
    starts = [r * low + max(0, r - (n_cb - extra)) for r in range(n_cb)]
    sizes = [low + (1 if r >= n_cb - extra else 0) for r in range(n_cb)]
    return starts, sizes


def deinterleave_beats(llrs, layer, sym, qm, n_sym, n_cb):
    """deinterleave_beats(llrs, layer, sym, qm, n_sym, n_cb) -> [LlrBeat]

    llrs holds the descrambled LLRs of the N points of data symbol sym, one
    list of qm values per point. Each beat is (last, layer, mask, addr,
    lanes) with 16 lanes, masked lanes 0. last is set on the final beat of
    the layer's last symbol (sym = n_sym - 1)."""
    n_points = len(llrs)
    starts, sizes = code_blocks(n_sym * n_points, n_cb)
    beats = []
    for group in range(0, n_points, 16):
        first = sym * n_points + group
        count = min(16, n_points - group)

        # parts of the group, one per code block
        parts = []
        for lane in range(count):
            block = bisect.bisect_right(starts, first + lane) - 1
            if not parts or parts[-1][0] != block:
                parts.append((block, []))
            parts[-1][1].append(lane)

        for block, lanes in parts:
            mask = sum(1 << lane for lane in lanes)
            for i in range(qm):
                addr = qm * starts[block] + i * sizes[block] + first - starts[block]
                data = [0] * 16
                for lane in lanes:
                    data[lane] = llrs[group + lane][i]
                beats.append(LlrBeat(0, layer, mask, addr, data))

    if sym == n_sym - 1:
        beats[-1] = beats[-1]._replace(last=1)
    return beats


def pack_llr_beat(beat):
    value = (beat.last << 164) | (beat.layer << 162) | (beat.mask << 146) | (beat.addr << 128)
    for lane, llr in enumerate(beat.lanes):
        value |= (llr & 255) << (8 * lane)
    return value


# ---------------------------------------------------------------------------
# Descriptors
# ---------------------------------------------------------------------------

MAX_PRB_END = 273


@dataclass(frozen=True)
class Descriptor:
    layer: int
    last: int
    n_prb: int
    start_prb: int
    n_sym: int
    qm_code: int
    n_cb: int
    c_init: int
    reserved: int = 0

    @classmethod
    def decode(cls, word):
        return cls(layer=word & 3,
                   last=(word >> 2) & 1,
                   n_prb=(word >> 3) & 255,
                   start_prb=(word >> 11) & 511,
                   n_sym=(word >> 20) & 15,
                   qm_code=(word >> 24) & 3,
                   n_cb=(word >> 26) & 63,
                   c_init=(word >> 32) & GOLD_MASK,
                   reserved=(word >> 63) & 1)

    def encode(self):
        return (self.layer
                | (self.last << 2)
                | (self.n_prb << 3)
                | (self.start_prb << 11)
                | (self.n_sym << 20)
                | (self.qm_code << 24)
                | (self.n_cb << 26)
                | (self.c_init << 32)
                | (self.reserved << 63))

    @property
    def n_points(self):
        return 12 * self.n_prb

    @property
    def m(self):
        return self.qm_code + 1

    @property
    def qm(self):
        return 2 * self.m

    def valid(self):
        if not allowed_prb(self.n_prb):
            return False
        if self.start_prb + self.n_prb > MAX_PRB_END:
            return False
        if not 1 <= self.n_sym <= 14:
            return False
        if self.n_cb == 0 or self.reserved:
            return False

        # One code block needs no lower bound, so a single-symbol 1-PRB
        # allocation with C = 1 is accepted.
        if self.n_cb > 1 and self.n_sym * self.n_points // self.n_cb < 16:
            return False
        return True


def set_rejected(descriptors):
    layers = [d.layer for d in descriptors]
    if len(descriptors) > 4 or len(set(layers)) != len(layers):
        return True
    return not all(d.valid() for d in descriptors)


# ---------------------------------------------------------------------------
# SECDED
# ---------------------------------------------------------------------------

SECDED_POSITIONS = [p for p in range(3, 39) if p & (p - 1)]
SECDED_DATA_BIT = {p: i for i, p in enumerate(SECDED_POSITIONS)}


def secded_check(data):
    check = 0
    for i, position in enumerate(SECDED_POSITIONS):
        if (data >> i) & 1:
            check ^= position
    return check


def secded_encode(data):
    word = data | (secded_check(data) << 32)
    return word | (parity(word) << 38)


def secded_decode(word):
    """secded_decode(word) -> (data, corrected, uncorrectable)"""
    data = word & 0xFFFFFFFF
    syndrome = secded_check(data) ^ ((word >> 32) & 63)
    if parity(word) == 0:
        if syndrome == 0:
            return data, 0, 0
        return 0, 0, 1
    if syndrome & (syndrome - 1) == 0:
        return data, 1, 0
    if syndrome in SECDED_DATA_BIT:
        return data ^ (1 << SECDED_DATA_BIT[syndrome]), 1, 0
    return 0, 0, 1


def inject_mask(ecc_inject):
    """Bits that every symbol-buffer write inverts. Two flips of one bit
    cancel, and a bit number above 38 has no effect."""
    mask = 0
    for flip, field in ((16, 0), (17, 8)):
        position = (ecc_inject >> field) & 63
        if (ecc_inject >> flip) & 1 and position < 39:
            mask ^= 1 << position
    return mask


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def re_word(i_value, q_value):
    return (i_value & 0xFFFF) | ((q_value & 0xFFFF) << 16)


def re_point(data):
    return signed16(data), signed16(data >> 16)


# ---------------------------------------------------------------------------
# Port beats
# ---------------------------------------------------------------------------


def pack_eq_beat(first, lanes):
    """lanes: four (I, Q, err) tuples, layer 0 first."""
    value = first << 160
    for layer, (i_value, q_value, err) in enumerate(lanes):
        value |= (re_word(i_value, q_value) | ((err & 255) << 32)) << (40 * layer)
    return value


def unpack_eq_lanes(value):
    lanes = []
    for layer in range(4):
        lane = value >> (40 * layer)
        i_value, q_value = re_point(lane)
        lanes.append((i_value, q_value, (lane >> 32) & 255))
    return lanes


# ---------------------------------------------------------------------------
# Block
# ---------------------------------------------------------------------------


@dataclass
class SlotInput:
    """One slot as the testbench sends it. beats holds every eq_ beat of the
    slot as four (I, Q, err) lanes, and the first carries eq_first. With late
    set, the descriptors are accepted after the first beat."""
    descriptors: list
    beats: list
    inject: int = 0
    late: bool = False


@dataclass
class LayerSymbol:
    slot: int
    sym: int
    layer: int
    n_points: int
    err_sum: int
    in_max: int
    exponent: int
    shifts: list
    points: list
    beats: list


COUNTER_WIDTHS = {"corr": 16, "uncorr": 16, "discard": 24, "reject": 16}


class Block:
    """The block seen from its ports, with every transfer in acceptance
    order. Timing is not modelled, because the outputs do not depend on it."""

    def __init__(self):
        self.pending = []
        self.sets = deque()
        self.owed = 0
        self.slot = None
        self.slot_index = 0
        self.inject = 0
        self.output = []
        self.layer_symbols = []
        self.framing_error = 0
        self.events = {"corr": 0, "uncorr": 0, "discard": 0, "reject": 0, "slots": 0}

    def counters(self):
        values = {}
        for name, width in COUNTER_WIDTHS.items():
            values[name] = min(self.events[name], (1 << width) - 1)
        values["slots"] = self.events["slots"] & 0xFFFF
        return values

    # descriptor queue
    def accept_descriptor(self, word):
        self.pending.append(Descriptor.decode(word))
        if not self.pending[-1].last:
            return

        descriptors = self.pending
        self.pending = []
        rejected = set_rejected(descriptors)
        if rejected:
            self.events["reject"] += 1
        if self.owed:
            self.owed -= 1
            return
        self.sets.append((rejected, descriptors))

    # slot framing
    def accept_beat(self, first, lanes):
        if self.slot is None:
            if first:
                self.start_slot()
            if self.slot is None:
                self.events["discard"] += 1
                return
        elif first:
            self.framing_error = 1
        self.store(lanes)

    def start_slot(self):
        if not self.sets:
            self.owed += 1
            return
        rejected, descriptors = self.sets.popleft()
        if rejected:
            return

        layers = sorted(descriptors, key=lambda d: d.layer)
        self.slot = {
            "layers": layers,
            "length": max(12 * (d.start_prb + d.n_prb) for d in layers),
            "n_sym": max(d.n_sym for d in layers),
            "gold": {d.layer: gold_bits(d.c_init, 0, d.qm * d.n_sym * d.n_points) for d in layers},
            "beat": 0,
            "sym": 0,
        }
        self.start_symbol()

    # input writer
    def start_symbol(self):
        slot = self.slot
        slot["active"] = [d for d in slot["layers"] if slot["sym"] < d.n_sym]
        slot["words"] = {d.layer: [None] * d.n_points for d in slot["active"]}
        slot["err_sum"] = {d.layer: 0 for d in slot["active"]}
        slot["in_max"] = {d.layer: 0 for d in slot["active"]}

    def store(self, lanes):
        slot = self.slot
        mask = inject_mask(self.inject)
        for d in slot["active"]:
            k = slot["beat"] - 12 * d.start_prb
            if not 0 <= k < d.n_points:
                continue
            i_value, q_value, err = lanes[d.layer]
            slot["words"][d.layer][k] = secded_encode(re_word(i_value, q_value)) ^ mask
            slot["err_sum"][d.layer] += err
            slot["in_max"][d.layer] = max(slot["in_max"][d.layer], abs(i_value), abs(q_value))

        slot["beat"] += 1
        if slot["beat"] < slot["length"]:
            return
        for d in slot["active"]:
            self.transform(d)
        slot["beat"] = 0
        slot["sym"] += 1
        if slot["sym"] < slot["n_sym"]:
            self.start_symbol()
            return
        self.events["slots"] += 1
        self.slot = None

    # engine and back end, one layer symbol
    def transform(self, d):
        slot = self.slot
        sym = slot["sym"]
        n_points = d.n_points

        points = []
        for word in slot["words"][d.layer]:
            data, corrected, uncorrectable = secded_decode(word)
            self.events["corr"] += corrected
            self.events["uncorr"] += uncorrectable
            points.append(re_point(data))

        in_max = slot["in_max"][d.layer]
        x, exponent, shifts, _ = idft(points, in_max)
        gm, shift, step = weight(slot["err_sum"][d.layer], n_points, d.m)
        gs = gain_shift(shift, exponent)

        gold = slot["gold"][d.layer]
        llrs = []
        for n, point in enumerate(x):
            values = llr_values(point, gm, gs, step, d.m)
            base = d.qm * (sym * n_points + n)
            llrs.append([-v if gold[base + b] else v for b, v in enumerate(values)])

        beats = deinterleave_beats(llrs, d.layer, sym, d.qm, d.n_sym, d.n_cb)
        self.output += beats
        self.layer_symbols.append(LayerSymbol(self.slot_index, sym, d.layer, n_points,
                                              slot["err_sum"][d.layer], in_max,
                                              exponent, shifts, x, beats))


def run_slots(slots):
    """run_slots([SlotInput]) -> Block after the whole sequence.

    The expected LLR beats are in .output (LlrBeat, masked lanes 0), the
    expected counters in .counters() (corr, uncorr, discard, reject, slots)
    and each transformed layer symbol, with its exponent and beats, in
    .layer_symbols.

    The descriptors of slot s are accepted before its first beat unless the
    slot is late. Accepting later sets earlier does not change the result."""
    block = Block()
    for index, slot in enumerate(slots):
        block.slot_index = index
        if block.slot is None:
            block.inject = slot.inject
        if not slot.late:
            for word in slot.descriptors:
                block.accept_descriptor(word)
        for number, lanes in enumerate(slot.beats):
            block.accept_beat(int(number == 0), lanes)
            if number == 0 and slot.late:
                for word in slot.descriptors:
                    block.accept_descriptor(word)
    return block


# ---------------------------------------------------------------------------
# Transmitter
# ---------------------------------------------------------------------------


def constellation_point(bits_of_point, m):
    """Point of TS 38.211, clause 5.1, at unit power, for 2m bits."""
    axes = []
    for offset in (0, 1):
        level = 1 - 2 * bits_of_point[2 * (m - 1) + offset]
        for i in range(m - 2, -1, -1):
            level = (1 - 2 * bits_of_point[2 * i + offset]) * ((1 << (m - 1 - i)) - level)
        axes.append(level)
    return complex(*axes) / math.sqrt(2 * (4**m - 1) / 3)


def transmit(codeword, c_init, m, n_points, n_sym, n_cb):
    """Interleaves, scrambles and maps one codeword (TS 38.212, clauses
    5.4.2.2 and 5.5, TS 38.211, clause 6.3.1). Returns n_sym lists of N
    time-domain points at unit power."""
    qm = 2 * m
    n_re = n_sym * n_points
    starts, sizes = code_blocks(n_re, n_cb)
    gold = gold_bits(c_init, 0, qm * n_re)
    symbols = []
    for sym in range(n_sym):
        points = []
        for n in range(n_points):
            c = sym * n_points + n
            r = bisect.bisect_right(starts, c) - 1
            scrambled = [codeword[qm * starts[r] + i * sizes[r] + c - starts[r]] ^ gold[qm * c + i]
                         for i in range(qm)]
            points.append(constellation_point(scrambled, m))
        symbols.append(points)
    return symbols


def equalized_res(points, noise_power, generator):
    """Frequency-domain REs as the equalizer sends them: points plus complex
    Gaussian noise, a forward DFT scaled by 1/sqrt(N), Q2.13."""
    import numpy
    sigma = math.sqrt(noise_power / 2)
    noisy = [z + complex(generator.gauss(0, sigma), generator.gauss(0, sigma)) for z in points]
    spectrum = numpy.fft.fft(noisy) / math.sqrt(len(points)) * 8192
    return [(max(-32768, min(32767, round(z.real))), max(-32768, min(32767, round(z.imag))))
            for z in spectrum]


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------


def gold_self_test():
    for c_init in (0, 1, 0x5A5A5A5A & GOLD_MASK, GOLD_MASK, 20011):
        x1 = [1] + [0] * 30
        x2 = [(c_init >> i) & 1 for i in range(31)]
        for n in range(1600 + 3000):
            x1.append(x1[n + 3] ^ x1[n])
            x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
        direct = [x1[n + 1600] ^ x2[n + 1600] for n in range(3000)]
        assert gold_bits(c_init, 0, 3000) == direct, c_init
        assert gold_bits(c_init, 1234, 500) == direct[1234:1734], c_init


def secded_self_test(seed=2):
    # encodings given by the RTL package functions
    for data, word in ((0x00000001, 0x4300000001), (0x80000000, 0x2680000000),
                       (0xDEADBEEF, 0x63DEADBEEF), (0x12345678, 0x6D12345678),
                       (0x7FFF8000, 0x357FFF8000)):
        assert secded_encode(data) == word, hex(data)

    generator = random.Random(seed)
    for _ in range(200):
        data = generator.getrandbits(32)
        word = secded_encode(data)
        assert secded_decode(word) == (data, 0, 0)
        for position in range(39):
            assert secded_decode(word ^ (1 << position)) == (data, 1, 0)
        first, second = generator.sample(range(39), 2)
        assert secded_decode(word ^ (1 << first) ^ (1 << second)) == (0, 0, 1)


def weight_self_test(seed=5):
    """Gain and threshold step against their float definitions, at E = 0."""
    generator = random.Random(seed)
    for _ in range(3000):
        err_sum = generator.randint(1, 1920 * 255)
        n_points = 12 * generator.choice(SIZES)
        m = generator.randint(1, 4)
        amplitude = math.sqrt(3 / (2 * (4**m - 1)))
        gm, shift, step = weight(err_sum, n_points, m)
        gain = math.sqrt(n_points) * amplitude / (4 * err_sum)
        assert 0 <= gain_shift(shift, 0) < 47 and gm >> 15 == 1
        assert abs(gm * 2.0**-shift / gain - 1) < 1e-3, (err_sum, n_points, m)
        threshold = 2048 * n_points * amplitude**2 / err_sum
        if threshold < 16383:
            assert abs(step - threshold) < 0.5 + 1e-3 * threshold, (err_sum, n_points, m)


def max_log_llrs(z, m, noise_power):
    """Float max-log LLRs of one point, two per nat, positive for a 0."""
    qm = 2 * m
    labels = [[(value >> b) & 1 for b in range(qm)] for value in range(1 << qm)]
    distances = [abs(z - constellation_point(label, m)) ** 2 for label in labels]
    values = []
    for b in range(qm):
        nearest_zero = min(d for d, label in zip(distances, labels) if label[b] == 0)
        nearest_one = min(d for d, label in zip(distances, labels) if label[b] == 1)
        values.append(2 * (nearest_one - nearest_zero) / noise_power)
    return values


def demapper_self_test(seed=3):
    """Noiseless constellations through the transform, the weight unit and
    the demapper, against float max-log LLRs at a threshold step of about
    50 LSB."""
    generator = random.Random(seed)
    n_points = 288
    worst = 0.0
    for m in (1, 2, 3, 4):
        qm = 2 * m
        labels = [[generator.getrandbits(1) for _ in range(qm)] for _ in range(n_points)]
        points = [constellation_point(label, m) for label in labels]
        res = equalized_res(points, 0.0, generator)
        in_max = max(max(abs(i), abs(q)) for i, q in res)
        x, exponent, _, _ = idft(res, in_max)

        amplitude_squared = 3 / (2 * (4**m - 1))
        err_sum = round(8 * 256 * amplitude_squared * n_points / 50)
        noise_power = err_sum / (256 * n_points)
        gm, shift, step = weight(err_sum, n_points, m)
        gs = gain_shift(shift, exponent)

        for n in range(n_points):
            fixed = llr_values(x[n], gm, gs, step, m)
            reference = [sat(round(v), 8) for v in max_log_llrs(points[n], m, noise_power)]
            for b in range(qm):
                assert (fixed[b] > 0) == (reference[b] > 0), (m, n, b, fixed, reference)
                assert (1 - 2 * labels[n][b]) * fixed[b] > 0, (m, n, b)
                worst = max(worst, abs(fixed[b] - reference[b]) / (4 + abs(reference[b]) / 16))
    assert worst <= 1.0, worst
    return worst


def slot_self_test(seed=4):
    """A noiseless two-layer slot, checked by hard decisions against the
    transmitted codewords, with every codeword index written once."""
    generator = random.Random(seed)
    plans = [Descriptor(layer=2, last=0, n_prb=8, start_prb=3, n_sym=2, qm_code=3, n_cb=5, c_init=77),
             Descriptor(layer=0, last=1, n_prb=4, start_prb=0, n_sym=2, qm_code=1, n_cb=1, c_init=9000)]
    codewords = {}
    res = {}
    for d in plans:
        codewords[d.layer] = [generator.getrandbits(1) for _ in range(d.qm * d.n_sym * d.n_points)]
        symbols = transmit(codewords[d.layer], d.c_init, d.m, d.n_points, d.n_sym, d.n_cb)
        res[d.layer] = [equalized_res(points, 0.0, generator) for points in symbols]

    length = max(12 * (d.start_prb + d.n_prb) for d in plans)
    beats = []
    for sym in range(2):
        for b in range(length):
            lanes = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767), 255)] * 4
            for d in plans:
                k = b - 12 * d.start_prb
                if 0 <= k < d.n_points:
                    lanes[d.layer] = res[d.layer][sym][k] + (1 + (sym + k) % 2,)
            beats.append(lanes)

    block = run_slots([SlotInput([d.encode() for d in plans], beats)])
    written = {d.layer: [0] * len(codewords[d.layer]) for d in plans}
    for beat in block.output:
        for lane in range(16):
            if (beat.mask >> lane) & 1:
                index = beat.addr + lane
                written[beat.layer][index] += 1
                assert (beat.lanes[lane] < 0) == codewords[beat.layer][index], (beat, lane)
    assert all(count == 1 for counts in written.values() for count in counts)
    assert [beat.layer for beat in block.output if beat.last] == [0, 2]
    assert block.counters() == {"corr": 0, "uncorr": 0, "discard": 0, "reject": 0, "slots": 1}
    return len(block.output)


def framing_self_test(seed=6):
    """A rejected set, a slot that starts before its set and a good slot.
    Only the good slot gives LLRs, with its own set."""
    generator = random.Random(seed)

    def beats(count):
        return [[(generator.randint(-32768, 32767), generator.randint(-32768, 32767),
                  generator.randint(0, 255)) for _ in range(4)] for _ in range(count)]

    rejected = Descriptor(layer=0, last=1, n_prb=7, start_prb=0, n_sym=1, qm_code=0, n_cb=1, c_init=1)
    early = Descriptor(layer=1, last=1, n_prb=2, start_prb=0, n_sym=1, qm_code=1, n_cb=1, c_init=2)
    good = Descriptor(layer=3, last=1, n_prb=2, start_prb=1, n_sym=1, qm_code=2, n_cb=1, c_init=3)
    block = run_slots([SlotInput([rejected.encode()], beats(84)),
                       SlotInput([early.encode()], beats(24), late=True),
                       SlotInput([good.encode()], beats(36))])
    assert block.counters() == {"corr": 0, "uncorr": 0, "discard": 108, "reject": 1, "slots": 1}
    assert [(beat.layer, beat.mask) for beat in block.output] == [(3, 0xFFFF)] * 6 + [(3, 0x00FF)] * 6
    assert block.owed == 0 and not block.sets and not block.framing_error


def idft_self_test(seed=1):
    import numpy
    generator = random.Random(seed)
    worst = 0.0
    for n_prb in SIZES:
        n_points = 12 * n_prb
        points = [(generator.randint(-8192, 8191), generator.randint(-8192, 8191))
                  for _ in range(n_points)]
        in_max = max(max(abs(i), abs(q)) for i, q in points)
        x, exponent, _, stores = idft(points, in_max)
        assert all(max(store) < 2048 for store in stores)
        reference = numpy.fft.ifft([complex(i, q) for i, q in points]) * n_points
        reference = reference / 2**exponent
        error = max(abs(complex(*x[n]) - reference[n]) for n in range(n_points))
        scale = max(abs(reference))
        worst = max(worst, error / scale)
    assert worst < 2e-3, worst
    return worst


if __name__ == "__main__":
    print("idft relative error", idft_self_test())
    gold_self_test()
    print("gold sequence matches the direct recurrence")
    secded_self_test()
    print("secded corrects every single flip and flags double flips")
    weight_self_test()
    print("weight unit matches its float definition")
    print("demapper worst error against max-log, in tolerances", demapper_self_test())
    print("slot of", slot_self_test(), "beats decoded without error")
    framing_self_test()
    print("rejected and late slots are discarded")
