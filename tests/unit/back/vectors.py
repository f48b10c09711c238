#!/usr/bin/env python3
# ============================================================================
# vectors.py : back-end unit test vectors from the reference model
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import ldm_model as model  # noqa: E402

# ---------------------------------------------------------------------------
# Common
# ---------------------------------------------------------------------------

SIZE_INDEX = {12 * n_prb: index for index, n_prb in enumerate(model.SIZES)}
POINTS = sorted(SIZE_INDEX)


def lanes_word(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 255) << (8 * lane)
    return word


def point_word(point):
    return ((point[1] & 0xFFFF) << 16) | (point[0] & 0xFFFF)


def transfer_lanes(even, odd):
    return lanes_word(list(even) + [0] * (8 - len(even)) + list(odd) + [0] * (8 - len(odd)))


def random_sample(generator):
    choice = generator.random()
    if choice < 0.05:
        return generator.choice([-32768, -32767, 32767, 0, 1, -1])
    if choice < 0.5:
        return generator.randint(-32768, 32767)
    return int(generator.gauss(0, 1) * 2 ** generator.randint(4, 14))


def clamp16(value):
    return max(-32768, min(32767, value))


def random_point(generator):
    return (clamp16(random_sample(generator)), clamp16(random_sample(generator)))


def slot_jobs(layers):
    """One slot: layers is a list of dicts with layer, n_points, n_sym, qm,
    n_cb, c_init. Jobs come symbol by symbol, layers in ascending order."""
    jobs = []
    for sym in range(max(layer["n_sym"] for layer in layers)):
        for layer in sorted(layers, key=lambda item: item["layer"]):
            if sym < layer["n_sym"]:
                jobs.append(dict(layer, sym=sym))
    return jobs


def random_layers(generator, sizes=None, max_sym=14):
    count = generator.randint(1, 4)
    layers = []
    for layer in sorted(generator.sample(range(4), count)):
        n_points = generator.choice(sizes or POINTS)
        n_sym = generator.randint(1, max_sym)
        if n_points * n_sym < 16:
            n_sym = 2
        total = n_points * n_sym
        n_cb = generator.randint(1, min(63, total // 16))
        layers.append({
            "layer": layer,
            "n_points": n_points,
            "n_sym": n_sym,
            "qm": 2 * generator.randint(1, 4),
            "n_cb": n_cb,
            "c_init": generator.getrandbits(31),
        })
    return layers


# ---------------------------------------------------------------------------
# Weight unit
# ---------------------------------------------------------------------------


def weight_vectors(path, generator):
    sums = [0, 1, 2, 3, 255, 256, 4095, 4096, 4097, 65535, 65536, 262143, 262144,
            489600, (1 << 19) - 1]
    for k in range(19):
        sums += [1 << k, (1 << (k + 1)) - 1]
    sums += [generator.randint(0, (1 << 19) - 1) for _ in range(400)]
    sums += [generator.randint(1, 4096) for _ in range(200)]

    lines = []
    for index, err_sum in enumerate(sums):
        n_points = POINTS[index % len(POINTS)] if index < 300 else generator.choice(POINTS)
        m = 1 + (index // len(POINTS)) % 4 if index < 300 else generator.randint(1, 4)
        gm, shift, step = model.weight(err_sum, n_points, m)
        lines.append(f"{err_sum:x} {SIZE_INDEX[n_points]:x} {m - 1:x} {gm:x} {shift:x} {step:x}")
    path.write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Gold sequence
# ---------------------------------------------------------------------------


def gold_lanes(sequence, qm):
    flip = 0
    used = 0
    for b in range(qm):
        flip |= sequence[b] << b
        flip |= sequence[qm + b] << (8 + b)
        used |= (1 << b) | (1 << (8 + b))
    return flip, used


def gold_vectors(path, generator):
    slots = [[{"layer": 0, "n_points": 1920, "n_sym": 14, "qm": 8, "n_cb": 1,
               "c_init": generator.getrandbits(31)}]]
    slots += [random_layers(generator) for _ in range(6)]

    lines = []
    for layers in slots:
        for job in slot_jobs(layers):
            qm = job["qm"]
            n_points = job["n_points"]
            start = qm * job["sym"] * n_points
            sequence = model.gold_bits(job["c_init"], start, qm * n_points)
            lines.append(f"J {job['layer']:x} {int(job['sym'] == 0):x} {qm // 2 - 1:x} "
                         f"{n_points // 2:x} {job['c_init']:x}")
            for t in range(n_points // 2):
                flip, used = gold_lanes(sequence[2 * qm * t:2 * qm * (t + 1)], qm)
                lines.append(f"{flip:x} {used:x}")
    lines.append("E")
    path.write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Demapper
# ---------------------------------------------------------------------------


def random_gain(generator):
    choice = generator.random()
    if choice < 0.1:
        gm = generator.choice([0, 1, 32768, 65535])
    elif choice < 0.7:
        gm = generator.randint(32768, 65535)
    else:
        gm = generator.randint(0, 65535)
    shift = generator.randint(0, 63) if generator.random() < 0.3 else generator.randint(13, 38)
    exponent = generator.randint(0, 31)
    step = generator.choice([0, 1, 16383]) if generator.random() < 0.1 else generator.randint(0, 16383)
    return gm, shift, step, exponent


def moderate_job(generator, m, n_points):
    """A gain and points that leave most LLRs inside +/-127."""
    scale = generator.randint(4, 14)
    points = [(clamp16(int(generator.gauss(0, 1) * 2**scale)), clamp16(int(generator.gauss(0, 1) * 2**scale)))
              for _ in range(n_points)]
    gm = generator.randint(32768, 65535)
    exponent = generator.randint(0, 31)
    shift = max(0, min(127, exponent + scale + 16 - 7 + generator.randint(-2, 2)))
    step = generator.randint(0, max(1, 256 >> (m - 1)))
    return (gm, shift, step, exponent), points


def demapped_job(job, gain, points):
    gm, shift, step, exponent = gain
    gs = model.gain_shift(shift, exponent)
    qm = job["qm"]
    m = qm // 2
    n_points = job["n_points"]
    sequence = model.gold_bits(job["c_init"], qm * job["sym"] * n_points, qm * n_points)
    llrs = []
    for n, point in enumerate(points):
        values = model.llr_values(point, gm, gs, step, m)
        llrs.append([-v if sequence[qm * n + b] else v for b, v in enumerate(values)])
    return llrs


def demapper_vectors(path, generator):
    slots = [random_layers(generator, sizes=POINTS[:20], max_sym=4) for _ in range(10)]
    slots.append([{"layer": 2, "n_points": 1920, "n_sym": 2, "qm": 8, "n_cb": 3,
                   "c_init": generator.getrandbits(31)}])

    lines = []
    for layers in slots:
        for job in slot_jobs(layers):
            if generator.random() < 0.6:
                gain, points = moderate_job(generator, job["qm"] // 2, job["n_points"])
            else:
                gain = random_gain(generator)
                points = [random_point(generator) for _ in range(job["n_points"])]
            llrs = demapped_job(job, gain, points)
            gm, shift, step, exponent = gain
            lines.append(f"J {job['layer']:x} {job['sym']:x} {job['n_sym']:x} {job['qm'] // 2 - 1:x} "
                         f"{job['n_points']:x} {SIZE_INDEX[job['n_points']]:x} {job['n_cb']:x} "
                         f"{job['c_init']:x} {gm:x} {shift:x} {step:x} {exponent:x}")
            for n in range(0, job["n_points"], 2):
                lines.append(f"{point_word(points[n]):x} {point_word(points[n + 1]):x} "
                             f"{transfer_lanes(llrs[n], llrs[n + 1]):x}")
    lines.append("E")
    path.write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Deinterleave writer
# ---------------------------------------------------------------------------


def deinterleave_slots(generator):
    fixed = [
        # one block, short last group of 12
        [{"layer": 0, "n_points": 12, "n_sym": 3, "qm": 2, "n_cb": 1}],
        # Rlo = 16 exactly, boundaries at every group edge and inside groups
        [{"layer": 1, "n_points": 36, "n_sym": 4, "qm": 8, "n_cb": 9}],
        [{"layer": 3, "n_points": 60, "n_sym": 5, "qm": 6, "n_cb": 17}],
        # the review's case: 160 PRB, 256QAM, 12 symbols, 21 blocks
        [{"layer": 2, "n_points": 1920, "n_sym": 12, "qm": 8, "n_cb": 21}],
        # four layers of different shapes in one slot
        [{"layer": 0, "n_points": 24, "n_sym": 14, "qm": 4, "n_cb": 13},
         {"layer": 1, "n_points": 108, "n_sym": 2, "qm": 6, "n_cb": 5},
         {"layer": 2, "n_points": 12, "n_sym": 14, "qm": 8, "n_cb": 10},
         {"layer": 3, "n_points": 300, "n_sym": 3, "qm": 2, "n_cb": 56}],
        # 63 blocks
        [{"layer": 0, "n_points": 1080, "n_sym": 1, "qm": 4, "n_cb": 63}],
    ]
    slots = fixed + [random_layers(generator, sizes=POINTS[:24], max_sym=6) for _ in range(12)]
    for layers in slots:
        for layer in layers:
            layer.setdefault("c_init", 0)
    return slots


def stream_slots():
    # four 1,920-point 256QAM layers, as in the workload, with block
    # boundaries inside groups
    return [[{"layer": layer, "n_points": 1920, "n_sym": 2, "qm": 8, "n_cb": n_cb, "c_init": 0}
             for layer, n_cb in enumerate([1, 21, 5, 63])]]


def stream_vectors(path, generator):
    deinterleave_vectors(path, generator, stream_slots())


def deinterleave_vectors(path, generator, slots=None):
    lines = []
    beats = []
    for layers in slots or deinterleave_slots(generator):
        for job in slot_jobs(layers):
            qm = job["qm"]
            llrs = [[generator.randint(-127, 127) for _ in range(qm)] for _ in range(job["n_points"])]
            lines.append(f"J {job['layer']:x} {job['sym']:x} {job['n_sym']:x} {qm // 2 - 1:x} "
                         f"{job['n_points']:x} {job['n_cb']:x}")
            for n in range(0, job["n_points"], 2):
                lines.append(f"{transfer_lanes(llrs[n], llrs[n + 1]):x}")
            beats += model.deinterleave_beats(llrs, job["layer"], job["sym"], qm, job["n_sym"], job["n_cb"])
    lines.append("E")
    path.write_text("\n".join(lines) + "\n")

    beat_lines = [f"{beat.addr:x} {beat.layer:x} {beat.mask:x} {beat.last:x} {lanes_word(beat.lanes):x}"
                  for beat in beats]
    path.with_suffix(".beats").write_text(f"{len(beats):x}\n" + "\n".join(beat_lines) + "\n")


# ---------------------------------------------------------------------------
# Weight unit, demapper and deinterleave writer together
# ---------------------------------------------------------------------------


def back_vectors(path, generator):
    """Each job line also gives its slot and the index of its first beat, so
    that the bench can start again at a slot after a reset."""
    slots = [random_layers(generator, sizes=POINTS[:16], max_sym=3) for _ in range(24)]
    slots.append([{"layer": 1, "n_points": 1920, "n_sym": 2, "qm": 8, "n_cb": 7,
                   "c_init": generator.getrandbits(31)},
                  {"layer": 3, "n_points": 1536, "n_sym": 2, "qm": 6, "n_cb": 4,
                   "c_init": generator.getrandbits(31)}])

    lines = []
    beats = []
    for slot, layers in enumerate(slots):
        for job in slot_jobs(layers):
            n_points = job["n_points"]
            err_sum = generator.randint(0, 255 * n_points)
            if generator.random() < 0.2:
                err_sum = generator.randint(0, 64)
            exponent = generator.randint(0, 14)
            gm, shift, step = model.weight(err_sum, n_points, job["qm"] // 2)
            points = [random_point(generator) for _ in range(n_points)]
            llrs = demapped_job(job, (gm, shift, step, exponent), points)
            lines.append(f"J {job['layer']:x} {job['sym']:x} {job['n_sym']:x} {job['qm'] // 2 - 1:x} "
                         f"{n_points:x} {SIZE_INDEX[n_points]:x} {job['n_cb']:x} {job['c_init']:x} "
                         f"{err_sum:x} {exponent:x} {slot:x} {len(beats):x}")
            for n in range(0, n_points, 2):
                lines.append(f"{point_word(points[n]):x} {point_word(points[n + 1]):x}")
            beats += model.deinterleave_beats(llrs, job["layer"], job["sym"], job["qm"], job["n_sym"], job["n_cb"])
    lines.append("E")
    path.write_text("\n".join(lines) + "\n")

    beat_lines = [f"{beat.addr:x} {beat.layer:x} {beat.mask:x} {beat.last:x} {lanes_word(beat.lanes):x}"
                  for beat in beats]
    path.with_suffix(".beats").write_text(f"{len(beats):x}\n" + "\n".join(beat_lines) + "\n")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

BENCHES = {
    "weight": weight_vectors,
    "gold": gold_vectors,
    "demapper": demapper_vectors,
    "deinterleave": deinterleave_vectors,
    "stream": stream_vectors,
    "back": back_vectors,
}


def main():
    parser = argparse.ArgumentParser(description="write the back-end unit test vectors")
    parser.add_argument("bench", choices=sorted(BENCHES))
    parser.add_argument("output", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    BENCHES[arguments.bench](arguments.output, generator)
    return 0


if __name__ == "__main__":
    sys.exit(main())
