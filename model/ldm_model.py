# ============================================================================
# ldm_model.py : bit-exact reference model of the data path
# ============================================================================

import math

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


def self_test(seed=1):
    import random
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
    print("idft relative error", self_test())
