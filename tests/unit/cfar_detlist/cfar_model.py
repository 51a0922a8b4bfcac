#!/usr/bin/env python3
"""Detector reference and case generator"""

import argparse
import os
import random

BINS = 512
GUARD = 2
FULL = 0xFFFFFF
LIMIT = 64


def detect(x, scale, ref, direction):
    """Return the detection words, the drop count and the widest a + b."""
    half = ref + GUARD
    thr = {}
    for c in range(half, BINS - half):
        lag = sum(x[c - half:c - GUARD])
        lead = sum(x[c + GUARD + 1:c + half + 1])
        thr[c] = (scale * (lag + lead)) >> 12
    above = {c: x[c] > thr[c] for c in thr}
    words = []
    over = 0
    widest = 0
    for c in range(half + 1, BINS - half):
        if above[c] and not above[c - 1]:
            a = thr[c - 1] - x[c - 1]
            b = x[c] - thr[c]
            assert a >= 0 and b >= 1
            widest = max(widest, a + b)
            frac = (64 * a) // (a + b)
            pos = ((c - 1) << 6) + frac
            amp = x[c] >> 8
            word = (amp << 16) | (direction << 15) | pos
            if len(words) < LIMIT:
                words.append(word)
            else:
                over += 1
    return words, min(over, 255), widest


def flat(level):
    return [level] * BINS


def alternate(low, high, phase, rng=None):
    out = []
    for i in range(BINS):
        if (i + phase) % 2:
            out.append(rng.randint(high // 2, high) if rng else high)
        else:
            out.append(low)
    return out


def dense_tail(start, high, rng):
    out = [0] * BINS
    for i in range(start, BINS):
        if i % 2:
            out[i] = rng.randint(high // 2, high)
    return out


def widest_operands(ref):
    """Repeat the pattern that maximises a + b at an edge cell c.

    Cells c-H-1 and c+GUARD at full scale raise T(c-1) to nearly two full
    cells while T(c) stays 0, x(c-1) = 0 and x(c) is full scale.
    """
    half = ref + GUARD
    out = [0] * BINS
    period = 2 * half + 6
    c = half + 2
    while c + half < BINS:
        out[c - half - 1] = FULL
        out[c + GUARD] = FULL
        out[c] = FULL
        c += period
    return out


def widest_numerator(ref):
    """Repeat the pattern that gives the largest a with a small b.

    One full cell lies in both windows, so T(c) stays just below the full
    scale edge cell, and T(c-1) gains two more full cells.
    """
    half = ref + GUARD
    out = [0] * BINS
    period = 2 * half + 6
    c = half + 2
    while c + half < BINS:
        out[c - half - 1] = FULL
        out[c + GUARD] = FULL
        out[c + half - 1] = FULL
        out[c] = FULL
        c += period
    return out


def noisy_targets(rng):
    floor = rng.randint(200, 200000)
    out = [max(0, min(FULL, int(floor * rng.uniform(0.5, 1.5)))) for _ in range(BINS)]
    for _ in range(rng.randint(1, 12)):
        start = rng.randrange(BINS)
        width = rng.randint(1, 12)
        level = floor * rng.uniform(2, 60)
        for i in range(start, min(BINS, start + width)):
            out[i] = max(0, min(FULL, int(level * rng.uniform(0.8, 1.2))))
    return out


def ramp(rng, noise):
    base = rng.randint(0, 1000)
    step = rng.randint(1, 20000)
    return [max(0, min(FULL, base + step * i + rng.randint(-noise, noise))) for i in range(BINS)]


def mixed_extremes(rng):
    return [rng.choice((0, FULL, rng.randrange(FULL + 1))) for _ in range(BINS)]


def cases(ref, rng):
    """Yield the name, scale and both spectra of every case."""
    mean_scale = 4096 // (2 * ref)
    yield "flat zero", 0x100, flat(0), flat(0)
    yield "flat level", 0x100, flat(0x123456), flat(77)
    yield "flat, low scale", 1, flat(5000), flat(FULL)
    yield "flat, mean scale", mean_scale, flat(0x3000), flat(0x2FFF)
    yield "full power, full scale", 0xFFF, flat(FULL), flat(FULL)
    yield "full power, zero scale", 0, flat(FULL), flat(FULL)
    yield "alternating full power, full scale", 0xFFF, alternate(0, FULL, 0), alternate(0, FULL, 1)
    yield "alternating full power, mean scale", mean_scale, alternate(0, FULL, 0), alternate(0, FULL, 0)
    yield "edges two bins apart, same phase", mean_scale, \
        alternate(0, 100000, 0, rng), alternate(0, 100000, 0, rng)
    yield "edges two bins apart, offset phase", mean_scale, \
        alternate(10, 5000, 0, rng), alternate(10, 5000, 1, rng)
    yield "edges two bins apart, full power", mean_scale, \
        alternate(0, FULL, 1, rng), alternate(0, FULL, 0, rng)
    start = BINS + 1 - (ref + GUARD) - 128
    yield "64 edges two bins apart at the end", mean_scale, dense_tail(start, 60000, rng), dense_tail(start, FULL, rng)
    up = widest_operands(ref)
    yield "widest interpolation operands", 0xFFF, up, up[1:] + [0]
    yield "widest operands, full scale both", 0xFFF, up, list(up)
    up = widest_numerator(ref)
    yield "widest numerator", 0xFFF, up, up[1:] + [0]
    yield "widest numerator, lower scale", rng.randint(0xF00, 0xFFE), up, list(up)
    for k in range(12):
        scale = rng.randint(0x80, 0x400)
        yield f"noise with targets {k}", scale, noisy_targets(rng), noisy_targets(rng)
    for k in range(6):
        yield f"uniform random {k}", rng.randint(0, 2 * mean_scale), \
            [rng.randrange(FULL + 1) for _ in range(BINS)], [rng.randrange(FULL + 1) for _ in range(BINS)]
    for k in range(3):
        scale = 0xFFF if k == 0 else rng.randint(mean_scale // 4, mean_scale)
        yield f"mixed extremes {k}", scale, mixed_extremes(rng), mixed_extremes(rng)
    yield "ramp", mean_scale, ramp(rng, 0), ramp(rng, 0)
    yield "ramp with noise", mean_scale, ramp(rng, 3000), ramp(rng, 30)
    same = noisy_targets(rng)
    yield "same spectrum both directions", 0x200, same, list(same)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ref", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed * 1000 + args.ref)
    os.makedirs(args.out, exist_ok=True)
    stim = []
    expect = []
    names = []
    widest = 0
    counts = []
    for name, scale, up, down in cases(args.ref, rng):
        stim.append(scale)
        stim.extend(up)
        stim.extend(down)
        for direction, spectrum in ((0, up), (1, down)):
            words, over, span = detect(spectrum, scale, args.ref, direction)
            widest = max(widest, span)
            counts.append(f"{len(words)}+{over}")
            expect.append(len(words))
            expect.append(over)
            expect.extend(words + [0] * (LIMIT - len(words)))
        names.append(name)

    assert widest < (1 << 26), "interpolation operands exceed 26 bits"
    with open(os.path.join(args.out, "stim.hex"), "w") as f:
        f.write("\n".join(f"{v:06x}" for v in stim) + "\n")
    with open(os.path.join(args.out, "expect.hex"), "w") as f:
        f.write("\n".join(f"{v:08x}" for v in expect) + "\n")
    with open(os.path.join(args.out, "cases.txt"), "w") as f:
        for k, name in enumerate(names):
            f.write(f"{k:2d} up {counts[2 * k]:>7} down {counts[2 * k + 1]:>7}  {name}\n")
    print(f"cfar_model: CFAR_REF {args.ref}, {len(names)} cases, widest a + b {widest:#x}")
    print(len(names))


if __name__ == "__main__":
    main()
