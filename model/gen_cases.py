# ============================================================================
# gen_cases.py : testbench cases from the reference model
# ============================================================================

import bisect
import cmath
import math
import os
import random
import sys
from dataclasses import replace

import numpy

from ldm_model import (Descriptor, SIZES, SlotInput, butterfly_constant, cmul, code_blocks, equalized_res,
                       gain_shift, gold_bits, pack_eq_beat, pack_llr_beat, radix_plan, rnd, run_slots, sat,
                       transmit, twiddle, weight)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# ---------------------------------------------------------------------------
# Slots
# ---------------------------------------------------------------------------


def layer(number, n_prb, start_prb, n_sym, qm_code, n_cb, c_init):
    return Descriptor(layer=number, last=0, n_prb=n_prb, start_prb=start_prb, n_sym=n_sym,
                      qm_code=qm_code, n_cb=n_cb, c_init=c_init)


def c_init_of(rnti, n_id):
    return rnti * 32768 + n_id


def junk(generator):
    return (generator.randint(-32768, 32767), generator.randint(-32768, 32767), generator.randint(0, 255))


def build_slot(generator, descriptors, snr_db, err_choices, inject=0, late=False, res=None,
               levels=None, errs=None):
    """Codewords, REs and eq_ beats of one slot. descriptors are in send
    order, err_choices gives the MMSE error values of each data symbol, drawn
    at random for every RE, and res can replace the REs of a layer
    ({layer: [symbol][k] -> (I, Q)}). levels scales the signal and noise of
    a layer in each symbol ({layer: [symbol] -> amplitude}), and errs
    replaces err_choices for a layer ({layer: [symbol] -> choices})."""
    descriptors = list(descriptors)
    descriptors[-1] = replace(descriptors[-1], last=1)
    noise_power = 10 ** (-snr_db / 10)

    codewords = {}
    symbols = {}
    for d in descriptors:
        n_points = 12 * d.n_prb
        codewords[d.layer] = [generator.getrandbits(1) for _ in range(d.qm * d.n_sym * n_points)]
        if res and d.layer in res:
            symbols[d.layer] = res[d.layer]
            continue
        points = transmit(codewords[d.layer], d.c_init, d.m, n_points, d.n_sym, d.n_cb)
        if levels and d.layer in levels:
            symbols[d.layer] = [equalized_res([z * level for z in p], noise_power * level**2, generator)
                                for p, level in zip(points, levels[d.layer])]
            continue
        symbols[d.layer] = [equalized_res(p, noise_power, generator) for p in points]

    length = max(12 * (d.start_prb + d.n_prb) for d in descriptors)
    n_sym_slot = max(d.n_sym for d in descriptors)
    beats = []
    for sym in range(n_sym_slot):
        for b in range(length):
            lanes = [junk(generator) for _ in range(4)]
            for d in descriptors:
                k = b - 12 * d.start_prb
                if sym < d.n_sym and 0 <= k < 12 * d.n_prb:
                    choices = errs[d.layer][sym] if errs and d.layer in errs else err_choices[sym]
                    lanes[d.layer] = symbols[d.layer][sym][k] + (generator.choice(choices),)
            beats.append(lanes)

    slot = SlotInput([d.encode() for d in descriptors], beats, inject, late)
    return slot, codewords, symbols, (length, n_sym_slot)


def tones(n_points, amplitude, bins):
    """REs of a sum of tones, each (bin, phase). Tone b comes out of the
    inverse DFT at point N - b."""
    res = []
    for k in range(n_points):
        z = sum(amplitude * cmath.exp(1j * (2 * math.pi * k * b / n_points + phase)) for b, phase in bins)
        res.append((max(-32768, min(32767, round(z.real))), max(-32768, min(32767, round(z.imag)))))
    return res


def boundaries_inside_groups(d):
    n_points = 12 * d.n_prb
    starts, _ = code_blocks(d.n_sym * n_points, d.n_cb)
    return all((start % n_points) % 16 for start in starts[1:])


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------


def case_workload(generator):
    layers = [layer(n, 160, 0, 3, 3, 7, c_init_of(0x4601 + 97 * n, 311 + n)) for n in (2, 0, 3, 1)]
    assert all(boundaries_inside_groups(d) for d in layers)
    return [build_slot(generator, layers, 30, [[0, 0, 0, 1], [0, 1], [0, 1, 1, 2]])], 0


def case_sizes(generator):
    order = list(range(len(SIZES)))
    slots = []
    for first in range(0, len(SIZES), 4):
        chunk = order[first:first + 4]
        numbers = sorted(generator.sample(range(4), len(chunk)))
        generator.shuffle(chunk)
        layers = []
        for number, index in zip(numbers, chunk):
            n_prb = SIZES[index]
            n_points = 12 * n_prb
            n_sym = 2 if n_points < 16 else 1
            n_cb = 1 if n_points < 48 else generator.randint(1, min(5, n_points // 16))
            start_prb = generator.randint(0, 12)
            layers.append(layer(number, n_prb, start_prb, n_sym, index % 4, n_cb, generator.getrandbits(31)))
        generator.shuffle(layers)
        slots.append(build_slot(generator, layers, 28, [[0, 1], [0, 1, 1]]))
    return slots, 0


def case_codeblocks(generator):
    layers = [layer(1, 80, 80, 2, 2, 7, c_init_of(0x0A11, 17)),
              layer(0, 160, 0, 2, 3, 7, c_init_of(0x0B22, 18)),
              layer(2, 45, 100, 2, 3, 3, c_init_of(0x0C33, 19))]
    assert all(boundaries_inside_groups(d) for d in layers)
    return [build_slot(generator, layers, 30, [[0, 1], [0, 0, 1]])], 0


def case_slots(generator):
    first = [layer(2, 50, 10, 3, 2, 3, c_init_of(0x1001, 1)),
             layer(0, 24, 0, 3, 1, 2, c_init_of(0x1002, 2))]
    second = [layer(3, 36, 0, 1, 3, 1, c_init_of(0x2001, 3)),
              layer(1, 100, 5, 1, 0, 2, c_init_of(0x2002, 4)),
              layer(0, 9, 120, 1, 1, 1, c_init_of(0x2003, 5))]
    third = [layer(1, 18, 40, 4, 3, 3, c_init_of(0x3001, 6)),
             layer(3, 75, 0, 5, 2, 6, c_init_of(0x3002, 7))]
    return [build_slot(generator, first, 26, [[0, 1], [1], [0, 1, 2]]),
            build_slot(generator, second, 22, [[1, 2, 3]]),
            build_slot(generator, third, 30, [[0, 1], [0, 0, 1], [1], [0, 1, 1], [0, 0, 0, 1]])], 0


def check_layers():
    return [layer(1, 8, 3, 2, 2, 5, c_init_of(0x4242, 100)),
            layer(0, 4, 0, 2, 1, 1, c_init_of(0x4243, 101))]


def case_check(generator, inject=0):
    return [build_slot(generator, check_layers(), 25, [[0, 1, 2], [1, 1, 2]], inject)], inject


def case_ecc_single(generator):
    return case_check(generator, (1 << 16) | 5)


def case_ecc_double(generator):
    return case_check(generator, (1 << 17) | (1 << 16) | (20 << 8) | 3)


def case_traffic(generator):
    layers = [layer(3, 80, 100, 4, 0, 2, c_init_of(0x5003, 9)),
              layer(1, 80, 40, 4, 2, 5, c_init_of(0x5001, 9)),
              layer(0, 80, 0, 4, 3, 7, c_init_of(0x5000, 9)),
              layer(2, 80, 80, 4, 1, 3, c_init_of(0x5002, 9))]
    return [build_slot(generator, layers, 28, [[0, 1], [1], [0, 1, 1], [0, 0, 1]])], 0


def case_reject(generator):
    bad = [layer(1, 10, 0, 2, 1, 1, c_init_of(0x6001, 1)),
           layer(0, 7, 0, 2, 1, 1, c_init_of(0x6000, 1))]
    good = [layer(3, 6, 2, 2, 0, 1, c_init_of(0x6003, 2)),
            layer(2, 12, 0, 2, 1, 2, c_init_of(0x6002, 2))]

    # sets rejected before their last descriptor
    short = [layer(1, 4, 0, 2, 0, 7, c_init_of(0x6011, 3)),
             layer(3, 2, 0, 1, 1, 1, c_init_of(0x6013, 3))]
    duplicate = [layer(0, 2, 0, 1, 0, 1, c_init_of(0x6020, 4)),
                 layer(2, 1, 3, 1, 1, 1, c_init_of(0x6022, 4)),
                 layer(0, 2, 4, 1, 2, 1, c_init_of(0x6020, 5)),
                 layer(1, 3, 0, 1, 0, 1, c_init_of(0x6021, 4))]
    oversized = [layer(0, 1, 0, 1, 0, 1, c_init_of(0x6030, 6)),
                 layer(1, 2, 1, 1, 1, 1, c_init_of(0x6031, 6)),
                 layer(2, 1, 2, 1, 2, 1, c_init_of(0x6032, 6)),
                 layer(3, 3, 0, 1, 3, 1, c_init_of(0x6033, 6)),
                 layer(2, 1, 4, 1, 0, 1, c_init_of(0x6032, 7)),
                 layer(1, 2, 0, 1, 1, 1, c_init_of(0x6031, 7))]

    # accepted at the code-block bounds
    bounds = [layer(2, 1, 1, 1, 3, 1, c_init_of(0x6042, 8)),
              layer(0, 4, 0, 2, 1, 6, c_init_of(0x6040, 8))]
    return [build_slot(generator, bad, 25, [[1], [1]]),
            build_slot(generator, good, 20, [[2, 3], [1, 2, 3, 4]]),
            build_slot(generator, short, 25, [[1], [1]]),
            build_slot(generator, duplicate, 25, [[1]]),
            build_slot(generator, oversized, 25, [[1]]),
            build_slot(generator, bounds, 24, [[1, 2], [0, 1, 2]])], 0


def case_late(generator):
    early = [layer(0, 20, 0, 2, 2, 2, c_init_of(0x7000, 3)),
             layer(1, 30, 5, 2, 2, 3, c_init_of(0x7001, 3)),
             layer(2, 45, 0, 2, 2, 4, c_init_of(0x7002, 3))]
    later = [layer(3, 48, 2, 3, 3, 5, c_init_of(0x7103, 4)),
             layer(1, 16, 0, 3, 1, 2, c_init_of(0x7101, 4))]
    return [build_slot(generator, early, 25, [[0, 1], [1, 2]], late=True),
            build_slot(generator, later, 28, [[0, 1], [1], [0, 0, 1]])], 0


def case_pairing(generator):
    first = [layer(1, 2, 0, 4, 0, 1, c_init_of(0xA001, 40))]
    second = [layer(0, 1, 0, 1, 1, 1, c_init_of(0xA100, 41))]
    third = [layer(3, 1, 0, 1, 2, 1, c_init_of(0xA203, 42))]
    four = [layer(n, 1, 0, 1, n, 1, c_init_of(0xA300 + n, 43)) for n in (2, 0, 3, 1)]
    three = [layer(n, 1, 0, 1, 3 - n, 1, c_init_of(0xA400 + n, 44)) for n in (1, 3, 2)]
    rejected = [layer(0, 7, 0, 1, 1, 1, c_init_of(0xA500, 45))]
    full = [[layer(n, 1, 0, 1, (n + k) % 4, 1, c_init_of(0xA600 + 16 * k + n, 46)) for n in (3, 1, 0, 2)]
            for k in (0, 1)]
    slots = [build_slot(generator, first, 25, [[0, 1], [1], [0, 1, 2], [1, 1]]),
             build_slot(generator, second, 25, [[1]]),
             build_slot(generator, third, 28, [[0, 1]]),
             build_slot(generator, four, 25, [[1, 2]]),
             build_slot(generator, three, 25, [[0, 1]]),
             build_slot(generator, rejected, 25, [[1]])]
    slots += [build_slot(generator, layers, 25, [[1, 2]]) for layers in full]
    return slots, 0


def case_recovery(generator):
    sets = [[layer(1, 2, 0, 4, 0, 1, c_init_of(0xB001, 50))],
            [layer(0, 2, 0, 1, 1, 1, c_init_of(0xB100, 51))],
            [layer(3, 1, 0, 1, 2, 1, c_init_of(0xB203, 52))],
            [layer(2, 3, 0, 1, 3, 2, c_init_of(0xB302, 53))],
            [layer(1, 2, 0, 1, 1, 1, c_init_of(0xB401, 54))]]
    return [build_slot(generator, layers, 26, [[0, 1], [1], [0, 1, 2], [1, 1]]) for layers in sets], 0


def case_numbers(generator):
    sets = [[layer(k % 4, 1, 0, 1, (k // 4 + k) % 4, 1, c_init_of(0xC000 + k, 60 + k))] for k in range(9)]
    return [build_slot(generator, layers, 25, [[0, 1, 2]]) for layers in sets], 0


def case_overflow(generator):
    comb = [(generator.randint(-64, 64), generator.randint(-64, 64)) for _ in range(1920)]
    for k in (0, 384, 768, 1152, 1536):
        comb[k] = (30000, comb[k][1])
    floor = [(-32768, -32768)] * 1920
    layers = [layer(0, 160, 0, 1, 0, 1, c_init_of(0x0F00, 0)),
              layer(1, 160, 0, 1, 1, 1, c_init_of(0x0F01, 0))]
    return [build_slot(generator, layers, 30, [range(1, 7)], res={0: [comb], 1: [floor]})], 0


def case_gains(generator):
    sixteenth = [0] * 15 + [1]
    quarter = [0, 0, 0, 1]

    # noise-like layers at levels from 1/256 to 3.5 of unit power
    noisy = [layer(0, 160, 0, 6, 0, 1, c_init_of(0x8000, 20)),
             layer(1, 160, 0, 6, 1, 3, c_init_of(0x8001, 20)),
             layer(2, 160, 0, 6, 2, 5, c_init_of(0x8002, 20)),
             layer(3, 160, 0, 6, 3, 9, c_init_of(0x8003, 20))]
    amplitudes = {0: [3.5, 1, 0.25, 0.5, 0.125, 1 / 256],
                  1: [3.5, 3.5, 1, 1 / 32, 0.25, 2],
                  2: [3.5, 2, 3.5, 0.125, 0.125, 1],
                  3: [2, 1, 0.5, 0.25, 3.5, 1]}
    errors = {0: [[0], [0], [4], [255], [255], [1]],
              1: [[0], sixteenth, [255], [64], [4], [64]],
              2: [[0], [0], sixteenth, [4], [64], quarter],
              3: [[0], [0], [0], [0], sixteenth, quarter]}

    # tones, for the smallest and largest shifts with LLRs that are not 0
    quadrant = -math.pi / 4
    extremes = [layer(0, 160, 0, 3, 0, 4, c_init_of(0x8100, 21)),
                layer(1, 1, 159, 3, 3, 2, c_init_of(0x8101, 21)),
                layer(2, 3, 100, 3, 1, 3, c_init_of(0x8102, 21)),
                layer(3, 96, 20, 3, 3, 5, c_init_of(0x8103, 21))]
    res = {0: [tones(1920, 32767, [(0, 0)]), tones(1920, 20000, [(3, quadrant)]),
               tones(1920, 20000, [(3, quadrant)])],
           1: [tones(12, 2000, [(1, quadrant), (5, -2.0)])] * 3,
           2: [tones(36, 1200, [(1, quadrant), (7, -1.0)])] * 3}
    extreme_errors = {0: [[0], [0], [4]],
                      1: [[46], [91], [182]],
                      2: [[27], [108], [216]],
                      3: [[255], [0], [0]]}
    return [build_slot(generator, noisy, 3, [[0]] * 6, levels=amplitudes, errs=errors),
            build_slot(generator, extremes, 10, [[0]] * 3, res=res, levels={3: [1 / 256, 3.5, 2]},
                       errs=extreme_errors)], 0


def first_stage_result(inputs, t):
    """Output t of a first-stage butterfly at a stage shift of 0."""
    radix = len(inputs)
    acc = (0, 0)
    for s, x in enumerate(inputs):
        term = cmul(x, butterfly_constant((s * t) % radix, radix))
        acc = (acc[0] + term[0], acc[1] + term[1])
    return (sat(rnd(acc[0], 15), 16), sat(rnd(acc[1], 15), 16))


def rounding_edge(w, part, limit=200):
    """The smallest result y whose twiddled product y x w, in I (part 0) or
    Q (part 1), sits one unit below a step of rnd(., 15)."""
    best = None
    for yr in range(-limit, limit + 1):
        for yi in range(-limit, limit + 1):
            v = cmul((yr, yi), w)[part]
            if rnd(v + 1, 15) != rnd(v, 15):
                if best is None or abs(yr) + abs(yi) < abs(best[0]) + abs(best[1]):
                    best = (yr, yi)
    return best


def steer_to_edge(points, k, part):
    """Sets input 0 of first-stage butterfly k so that its output 1 lands on
    a rounding edge of the twiddle product that follows it."""
    n_points = len(points)
    plan = radix_plan(n_points)
    r = n_points // plan[0]
    r_next = r // plan[1]
    e = (k // r_next) * r_next % n_points
    assert e != 0
    target = rounding_edge(twiddle(e, n_points), part)
    inputs = [points[k + s * r] for s in range(plan[0])]
    inputs[0] = (0, 0)
    base = first_stage_result(inputs, 1)
    for dr in (0, -1, 1):
        for di in (0, -1, 1):
            inputs[0] = (target[0] - base[0] + dr, target[1] - base[1] + di)
            if first_stage_result(inputs, 1) == target:
                points[k] = inputs[0]
                return
    raise AssertionError(f"no input reaches {target} at butterfly {k}")


def case_rounding(generator):
    layers = [layer(0, 16, 0, 1, 1, 1, c_init_of(0x9000, 30)),
              layer(1, 5, 0, 1, 0, 1, c_init_of(0x9001, 30))]
    res = {}
    for d in layers:
        n_points = 12 * d.n_prb
        points = [(generator.randint(-8, 8), generator.randint(-8, 8)) for _ in range(n_points)]
        plan = radix_plan(n_points)
        first = n_points // (plan[0] * plan[1])

        # an even and an odd butterfly for each part, so that both cores take one
        for offset, part in ((0, 1), (1, 1), (2, 0), (3, 0)):
            steer_to_edge(points, first + offset, part)

        # the steering assumes a first-stage shift of 0
        assert max(abs(value) for point in points for value in point) < 4096
        res[d.layer] = [points]
    return [build_slot(generator, layers, 30, [[0]], res=res)], 0


CASES_BY_NAME = {
    "workload":   (case_workload, 101),
    "sizes":      (case_sizes, 102),
    "codeblocks": (case_codeblocks, 103),
    "slots":      (case_slots, 104),
    "check":      (case_check, 105),
    "traffic":    (case_traffic, 106),
    "reject":     (case_reject, 107),
    "late":       (case_late, 108),
    "ecc_single": (case_ecc_single, 105),
    "ecc_double": (case_ecc_double, 105),
    "overflow":   (case_overflow, 109),
    "gains":      (case_gains, 110),
    "rounding":   (case_rounding, 111),
    "pairing":    (case_pairing, 112),
    "recovery":   (case_recovery, 113),
    "numbers":    (case_numbers, 114),
}


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------


def write_lines(path, width, values):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{width}x}\n")


def float_decisions(res, m, c_init, sym):
    """Max-log hard decisions in floating point from the REs of one layer
    symbol, descrambled, for bit j = 2m n + b of point n."""
    n_points = len(res)
    amplitude = math.sqrt(3 / (2 * (4**m - 1)))
    points = numpy.fft.ifft([complex(i, q) for i, q in res]) * math.sqrt(n_points) / 8192 / amplitude
    gold = gold_bits(c_init, 2 * m * sym * n_points, 2 * m * n_points)
    decisions = []
    for z in points:
        levels = [z.real, z.imag]
        for i in range(m):
            decisions += [int(levels[0] < 0), int(levels[1] < 0)]
            levels = [(1 << (m - 1 - i)) - abs(level) for level in levels]
    return [bit ^ scrambling for bit, scrambling in zip(decisions, gold)]


def descriptor_of(slots, entry):
    slot = slots[entry.slot][0]
    return next(Descriptor.decode(word) for word in slot.descriptors if word & 3 == entry.layer)


def bit_errors(block, slots):
    """Hard-decision errors of the LLR beats and of float max-log decisions
    against the transmitted codewords, and zero LLRs."""
    fixed = floating = zeros = total = 0
    for entry in block.layer_symbols:
        _, codewords, symbols, _ = slots[entry.slot]
        d = descriptor_of(slots, entry)
        reference = float_decisions(symbols[entry.layer][entry.sym], d.m, d.c_init, entry.sym)
        starts, sizes = code_blocks(d.n_sym * entry.n_points, d.n_cb)
        codeword = codewords[entry.layer]
        for beat in entry.beats:
            for lane in range(16):
                if (beat.mask >> lane) & 1:
                    llr = beat.lanes[lane]
                    index = beat.addr + lane
                    total += 1
                    zeros += llr == 0
                    fixed += llr != 0 and (llr < 0) != codeword[index]

        for n in range(entry.n_points):
            c = entry.sym * entry.n_points + n
            r = bisect.bisect_right(starts, c) - 1
            for i in range(d.qm):
                index = d.qm * starts[r] + i * sizes[r] + c - starts[r]
                floating += reference[d.qm * n + i] != codeword[index]
    return fixed, floating, zeros, total


def write_case(name):
    function, seed = CASES_BY_NAME[name]
    generator = random.Random(seed)
    slots, inject = function(generator)
    inputs = [slot[0] for slot in slots]
    block = run_slots(inputs)

    directory = os.path.join(CASES, name)
    os.makedirs(directory, exist_ok=True)
    descriptors = [word for slot in inputs for word in slot.descriptors]
    beats = [pack_eq_beat(int(number == 0), lanes)
             for slot in inputs for number, lanes in enumerate(slot.beats)]
    llrs = [pack_llr_beat(beat) for beat in block.output]
    counters = block.counters()
    length, n_sym_slot = slots[0][3]
    meta = [len(descriptors), len(beats), len(llrs), counters["corr"], counters["uncorr"],
            counters["discard"], counters["reject"], counters["slots"], inject, len(inputs),
            length, n_sym_slot, 0, 0, 0, 0]
    write_lines(os.path.join(directory, "desc.hex"), 16, descriptors)
    write_lines(os.path.join(directory, "eq.hex"), 41, beats)
    write_lines(os.path.join(directory, "llr.hex"), 42, llrs)
    write_lines(os.path.join(directory, "meta.hex"), 8, meta)

    exponents = sorted({entry.exponent for entry in block.layer_symbols})
    shifts = sorted({gain_shift(weight(entry.err_sum, entry.n_points, descriptor_of(slots, entry).m)[1],
                                entry.exponent) for entry in block.layer_symbols})
    lanes = [beat.lanes[lane] for beat in block.output for lane in range(16) if (beat.mask >> lane) & 1]
    saturated = sum(abs(value) == 127 for value in lanes) / max(1, len(lanes))
    fixed, floating, zeros, total = bit_errors(block, slots)
    processed = sorted({entry.slot for entry in block.layer_symbols})
    print(f"{name:<11} slots {len(inputs)} processed {processed} desc {len(descriptors)} "
          f"eq {len(beats)} llr {len(llrs)} corr {counters['corr']} uncorr {counters['uncorr']} "
          f"discard {counters['discard']} reject {counters['reject']} done {counters['slots']} "
          f"exponents {exponents} gain shifts {shifts} saturated {saturated:.3f} "
          f"bit errors {fixed} float {floating} zero {zeros} of {total}")


if __name__ == "__main__":
    for name in sys.argv[1:] or CASES_BY_NAME:
        write_case(name)
