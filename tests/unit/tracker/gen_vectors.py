#!/usr/bin/env python3
# Tracker unit test vectors

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tracker_ref import Settings, Tags, Tracker, detection_range, pair_constants  # noqa: E402

EXPECT_WORDS = 27


class Pair:
    def __init__(self, tags, cfg, detections):
        self.reset = False
        self.tags = tags
        self.cfg = cfg
        self.detections = detections
        self.first_delay = 22
        self.done_delay = 1
        self.gap_after = 4
        self.snoop = 0
        self.readbacks = []


def word(pos, direction, amp):
    return (amp & 0xFFFF) << 16 | direction << 15 | pos


def pos_for_range(r, recip, kband):
    """Position whose converted range is nearest to r, or None."""
    if r < 0:
        return None
    guess = (r * 256) // (kband * recip)
    best = None
    for pos in (guess - 1, guess, guess + 1):
        if 0 <= pos <= 0x7FFF:
            error = abs(detection_range(pos, recip, kband) - r)
            if best is None or error < best[0]:
                best = (error, pos)
    if best is None:
        return None
    return best[1]


def arrange(rng, ups, downs, burst):
    """Merge both directions in position order with random interleaving."""
    ups = sorted(dict(reversed(ups)).items())[:64]
    downs = sorted(dict(reversed(downs)).items())[:64]
    order = []
    i = j = 0
    while i < len(ups) or j < len(downs):
        take_up = j >= len(downs) or (i < len(ups) and (
            ups[i][0] + rng.randint(-1500, 1500) <= downs[j][0]))
        if take_up:
            pos, amp = ups[i]
            order.append(word(pos, 0, amp))
            i += 1
        else:
            pos, amp = downs[j]
            order.append(word(pos, 1, amp))
            j += 1
    result = []
    for w in order:
        if burst or rng.random() < 0.3:
            gap = 0
        else:
            gap = rng.choice([0, 1, 2, 3, 5, 9, 20])
        result.append((gap, w))
    return result


def random_dt(rng):
    choice = rng.random()
    if choice < 0.08:
        return rng.choice([2048, 65535, 65536, 0xFFFFF])
    if choice < 0.14:
        return rng.randint(0, 2047)
    if choice < 0.5:
        return rng.randint(2048, 8192)
    if choice < 0.88:
        return rng.randint(2048, 65535)
    return rng.randint(65536, 0xFFFFF)


def random_settings(rng):
    gate_bits = rng.randint(0, 16)
    gate = rng.randint(0, (1 << gate_bits) - 1) if gate_bits else 0
    if rng.random() < 0.1:
        gate = rng.choice([0, 0xFFFF])
    return Settings(gate=gate, alpha=rng.randint(0, 255), beta=rng.randint(0, 255),
                    m=rng.randint(0, 15), n=rng.randint(0, 15), coast=rng.randint(0, 15))


class Surface:
    def __init__(self, r, rate=0.0, doppler=0, amp=0x2000, visible=None, noise=None):
        self.noise = noise
        self.r = float(r)
        self.rate = rate
        self.doppler = doppler
        self.amp = amp
        self.visible = visible or (lambda index: True)


class SurfaceScene:
    """Surfaces in range units, moving at their rate per 2,048 counts."""

    def __init__(self, rng, name, pairs, surfaces, cfg, reference=None, target=0x4000,
                 slope=0x100000, slope_walk=0.05, band_flip=0.1, dt=None, noise=3,
                 clutter=0.5, settings_change=None):
        self.rng = rng
        self.name = name
        self.pairs = pairs
        self.surfaces = surfaces
        self.cfg = cfg
        self.reference = reference
        self.target = target
        self.slope = slope
        self.slope_walk = slope_walk
        self.band_flip = band_flip
        self.band = 0
        self.dt = dt or (lambda index: random_dt(rng))
        self.noise = noise
        self.clutter = clutter
        self.settings_change = settings_change

    def make(self, index, tracker, seq):
        rng = self.rng
        if rng.random() < self.band_flip:
            self.band ^= 1
        if self.reference is not None:
            # Place the reference range near the target position, as the slope loop does
            kband = 3 if self.band == 0 else 2
            self.slope = int(kband * (1 << 32) * self.target / (256 * self.reference))
        self.slope = int(self.slope * (1 + rng.uniform(-self.slope_walk, self.slope_walk)))
        self.slope = max(0, min(0xFFFFFF, self.slope))
        dt = self.dt(index)
        if self.settings_change:
            self.settings_change(index, self)
        tags = Tags(self.band, self.slope, dt, seq)
        recip, kband, _ = pair_constants(tags)
        ups = []
        downs = []
        for s in self.surfaces:
            s.r += s.rate * dt / 2048.0
            if not s.visible(index):
                continue
            for direction, sign in ((0, -1), (1, 1)):
                noise = self.noise if s.noise is None else s.noise
                r = int(round(s.r + sign * s.doppler)) + rng.randint(-noise, noise)
                pos = pos_for_range(max(r, 0), recip, kband)
                if pos is not None:
                    (ups if direction == 0 else downs).append((pos, s.amp + rng.randint(-64, 64)))
        clutter = 0
        while rng.random() < self.clutter and clutter < 6:
            clutter += 1
            target = ups if rng.random() < 0.5 else downs
            target.append((rng.randint(0, 0x7FFF), rng.randint(0, 0xFFFF)))
        return Pair(tags, self.cfg, arrange(rng, ups, downs, rng.random() < 0.2))


class ScriptedScene:
    """Fixed tags and settings, detections given by position for each pair."""

    def __init__(self, rng, name, pairs, cfg, tags, script):
        self.rng = rng
        self.name = name
        self.pairs = pairs
        self.cfg = cfg
        self.tags = tags
        self.script = script

    def make(self, index, tracker, seq):
        band, slope, dt = self.tags
        ups = []
        downs = []
        for pos, direction, amp in self.script(index):
            (ups if direction == 0 else downs).append((pos, amp))
        return Pair(Tags(band, slope, dt, seq), self.cfg, arrange(self.rng, ups, downs, False))


class SteeredScene:
    """Random pairs whose detections aim at the gates of the model's tracks."""

    def __init__(self, rng, name, pairs):
        self.rng = rng
        self.name = name
        self.pairs = pairs
        self.cfg = random_settings(rng)

    def make(self, index, tracker, seq):
        rng = self.rng
        if rng.random() < 0.15:
            self.cfg = random_settings(rng)
        cfg = self.cfg
        choice = rng.random()
        if choice < 0.1:
            slope = rng.randint(0, 0xFFFF)
        elif choice < 0.2:
            slope = rng.randint(0xF00000, 0xFFFFFF)
        else:
            slope = rng.randint(0x10000, 0xFFFFFF)
        tags = Tags(rng.randint(0, 1), slope, random_dt(rng), seq)
        recip, kband, _ = pair_constants(tags)
        preds = tracker.predictions(tags)
        hit_rate = rng.choice([0.3, 0.7, 0.9, 1.0])
        ups = []
        downs = []
        for pred in preds:
            if pred is None:
                continue
            for direction in (0, 1):
                if rng.random() > hit_rate:
                    continue
                for _ in range(rng.choice([1, 1, 2, 3])):
                    offset = rng.choice([0, cfg.gate, -cfg.gate, cfg.gate + 1, -cfg.gate - 1,
                                         cfg.gate - 1, 1 - cfg.gate, rng.randint(-3, 3),
                                         rng.randint(-cfg.gate - 2, cfg.gate + 2),
                                         int(rng.uniform(-2, 2) * cfg.gate)])
                    pos = pos_for_range(pred[1 + direction] + offset, recip, kband)
                    if pos is not None:
                        (ups if direction == 0 else downs).append((pos, rng.randint(0, 0xFFFF)))
        # Unassociated detections, some on equal positions in both directions
        for _ in range(rng.choice([0, 1, 2, 4, 8])):
            pos = rng.randint(0, 0x7FFF)
            amp = rng.randint(0, 0xFFFF)
            if rng.random() < 0.3:
                ups.append((pos, amp))
                downs.append((pos, rng.randint(0, 0xFFFF)))
            else:
                (ups if rng.random() < 0.5 else downs).append((pos, amp))
        # Now and then a full list
        if rng.random() < 0.05:
            ups += [(rng.randint(0, 0x7FFF), rng.randint(0, 0xFFFF)) for _ in range(70)]
            downs += [(rng.randint(0, 0x7FFF), rng.randint(0, 0xFFFF)) for _ in range(70)]
        return Pair(tags, cfg, arrange(rng, ups, downs, rng.random() < 0.3))


def directed_scenes(rng):
    scenes = []

    # Level flight while the slope moves
    scenes.append(SurfaceScene(
        rng, "level", 30, [Surface(3_000_000, 0.0, 40, 0x3000)], Settings(),
        reference=3_000_000, target=0x4000, slope_walk=0.15, band_flip=0.15, clutter=0.3))

    # Nine surfaces for eight tracks, each new one nearer than the rest
    surfaces = [Surface(6_000_000 - 500_000 * k, 0.0, 20 * k, 0x1000 + 0x100 * k,
                        visible=(lambda index, k=k: index >= 2 * k)) for k in range(9)]
    surfaces.append(Surface(1_200_000, 0.0, 0, 0x4000, visible=lambda index: index >= 22))
    scenes.append(SurfaceScene(rng, "nine", 30, surfaces, Settings(gate=0x800, m=2, n=3, coast=4),
                               reference=6_000_000, target=0x7000, slope_walk=0.02,
                               band_flip=0.0, clutter=0.0))

    # A table full of coasting tracks and no lead, so new edges replace the weakest
    surfaces = [Surface(6_000_000 - 500_000 * k, 0.0, 0, 0x800 + 0x100 * k,
                        visible=lambda index, k=k: 2 * k <= index < 17) for k in range(8)]
    surfaces += [Surface(1_300_000 + 770_000 * k, 0.0, 0, 0x600,
                         visible=lambda index, k=k: index >= 18 + k and rng.random() < 0.8)
                 for k in range(6)]
    scenes.append(SurfaceScene(rng, "replace", 30, surfaces, Settings(gate=0x600, m=4, n=6, coast=15),
                               reference=6_000_000, target=0x7000, slope_walk=0.02,
                               band_flip=0.0, clutter=0.0))

    # A nearer ridge appears under a valid track
    surfaces = [Surface(5_000_000, -2.0, 100, 0x2000),
                Surface(2_000_000, 0.0, 0, 0x5000, visible=lambda index: index >= 8)]
    scenes.append(SurfaceScene(rng, "nearer", 25, surfaces, Settings(), reference=5_000_000,
                               target=0x6000, slope_walk=0.03, clutter=0.2))

    # Coasting, reacquisition and expiry
    def coast_visible(index):
        return index < 7 or 10 <= index < 18 or index >= 23
    scenes.append(SurfaceScene(rng, "coast", 30, [Surface(4_000_000, 30.0, 60, 0x2800, coast_visible)],
                               Settings(coast=3), reference=4_000_000, slope_walk=0.05, clutter=0.1))

    # M of N validation and expiry
    def mn_change(index, scene):
        if index % 8 == 0:
            scene.cfg = Settings(gate=0x600, m=rng.randint(0, 9), n=rng.randint(0, 9),
                                 coast=rng.randint(0, 4))
    surfaces = [Surface(3_000_000 + 700_000 * k, 0.0, 0, 0x1800,
                        visible=lambda index: rng.random() < 0.55) for k in range(4)]
    scenes.append(SurfaceScene(rng, "m_of_n", 32, surfaces, Settings(), reference=5_100_000,
                               target=0x7000, slope_walk=0.02, clutter=0.3,
                               settings_change=mn_change))

    # Far range limit: converted ranges and predictions clamp
    surfaces = [Surface(16_700_000, 3000.0, 300, 0x2000), Surface(16_776_000, 0.0, 0, 0x1000),
                Surface(17_000_000, 0.0, 300, 0x1800), Surface(17_400_000, 0.0, 300, 0x1400)]
    scenes.append(SurfaceScene(rng, "range_high", 25, surfaces, Settings(gate=0x2000),
                               slope=0x9000, slope_walk=0.3, band_flip=0.3, clutter=0.2,
                               dt=lambda index: rng.randint(2048, 20000)))

    # Near range limit: predictions clamp at zero
    surfaces = [Surface(60_000, -900.0, 3000, 0x2000), Surface(20_000, -50.0, 0, 0x1000)]
    scenes.append(SurfaceScene(rng, "range_low", 25, surfaces, Settings(gate=0x3000, beta=0x80),
                               slope=0xF00000, slope_walk=0.05, band_flip=0.3, clutter=0.2,
                               dt=lambda index: rng.randint(2048, 12000)))

    # Interval from 2,048 to 65,535 at a constant closing rate
    steps = [int(2048 * (65535 / 2048) ** (k / 24)) for k in range(25)]
    steps[-1] = 65535
    scenes.append(SurfaceScene(rng, "interval", 25, [Surface(9_000_000, -150.0, 80, 0x3000)],
                               Settings(gate=0x1000), reference=9_000_000, slope_walk=0.02,
                               band_flip=0.3, clutter=0.1, dt=lambda index: steps[index]))

    # Intervals of averaged pairs above 16 bits, up to the saturation at 1,048,575
    long_steps = [98_304, 131_072, 786_432, 0xFFFFF, 65_536, 98_304, 0xFFFFF, 393_216]
    surfaces = [Surface(7_000_000, -5.0, 60, 0x3000), Surface(9_500_000, 2.0, 0, 0x2000)]
    scenes.append(SurfaceScene(rng, "long_interval", 24, surfaces, Settings(gate=0x3000),
                               reference=7_000_000, slope_walk=0.02, band_flip=0.2, clutter=0.1,
                               dt=lambda index: long_steps[index % len(long_steps)]))

    # Rate and Doppler limits: wide gate, strong gains, short interval
    surfaces = [Surface(4_000_000, 30_000.0, 31_000, 0x2000, noise=0),
                Surface(4_000_000, -30_000.0, 0, 0x2000, visible=lambda index: index % 4 == 2)]
    scenes.append(SurfaceScene(rng, "rate_limits", 25, surfaces,
                               Settings(gate=0xFFFF, alpha=0x10, beta=0xFF, m=1, n=1, coast=5),
                               reference=4_000_000, target=0x4000, slope_walk=0.1, band_flip=0.2,
                               noise=30000, clutter=0.5,
                               dt=lambda index: rng.choice([0, 100, 2048, 2500])))

    # Tracks coasting into the near limit together, then replaced in order
    surfaces = [Surface(600_000 - 50_000 * k, -20_000.0, 0, 0x1000 + 0x100 * k,
                        visible=lambda index, k=k: 2 * k <= index < 17) for k in range(8)]
    surfaces += [Surface(500_000 - 60_000 * k, 0.0, 0, 0x2000,
                         visible=lambda index, k=k: index >= 24 + k) for k in range(4)]
    scenes.append(SurfaceScene(rng, "near_ties", 30, surfaces,
                               Settings(gate=0x2000, beta=0xFF, m=2, n=3, coast=15),
                               slope=0x260000, slope_walk=0.0, band_flip=0.0, noise=0, clutter=0.0,
                               dt=lambda index: 400 if index < 17 else 65535))

    # Tracks coasting into the far limit behind a nearer lead
    surfaces = [Surface(16_000_000 - 200_000 * k, 20_000.0, 0, 0x1000 + 0x100 * k,
                        visible=lambda index, k=k: 2 * k <= index < 16) for k in range(7)]
    surfaces.append(Surface(5_000_000, 0.0, 0, 0x3000, visible=lambda index: index >= 14))
    surfaces += [Surface(4_000_000 - 500_000 * k, 0.0, 0, 0x2000,
                         visible=lambda index, k=k: index >= 22 + 2 * k) for k in range(4)]
    scenes.append(SurfaceScene(rng, "far_ties", 30, surfaces,
                               Settings(gate=0x3000, beta=0xFF, m=2, n=3, coast=15),
                               slope=0x8000, slope_walk=0.0, band_flip=0.0, noise=0, clutter=0.0,
                               dt=lambda index: 400 if index < 16 else 65535))

    # A receding surface whose down prediction passes the far limit, so two
    # clamped down edges lie at equal negative offsets. A position step is
    # 768 range units at this slope, and positions from 21,846 clamp.
    def limit_script(index):
        centre = min(21_745 + 10 * index, 21_900)
        return [(centre - 10, 0, 0x2000), (centre + 10, 1, 0x2000), (30_000, 1, 0x1000)]
    scenes.append(ScriptedScene(rng, "limit_offsets", 16, Settings(gate=0x6000, beta=0x80, m=2, n=3),
                                (0, 0x8000, 2048), limit_script))

    # Doppler limit: up and down edges more than 65,534 apart
    scenes.append(SurfaceScene(rng, "doppler_limit", 20, [Surface(3_000_000, 0.0, 33_000, 0x2000)],
                               Settings(gate=0xFFFF, m=1, n=1, coast=3), reference=3_000_000,
                               slope_walk=0.05, noise=12_000, clutter=0.0))
    return scenes


def build(seed, steered):
    rng = random.Random(seed)
    scenes = directed_scenes(rng)
    for k in range(steered):
        scenes.append(SteeredScene(rng, "steered%d" % k, rng.randint(20, 30)))
    tracker = Tracker()
    pairs = []
    expected = []
    seq = rng.randint(0, 0xFFFF)
    for scene in scenes:
        tracker.tracks = Tracker().tracks
        for index in range(scene.pairs):
            pair = scene.make(index, tracker, seq)
            pair.reset = index == 0
            pair.first_delay = rng.choice([22, 22, 23, 25, 30, 40])
            pair.done_delay = rng.choice([1, 1, 2, 5])
            pair.gap_after = rng.choice([1, 2, 5, 20, 100])
            pair.snoop = rng.choice([0, 0, 1, 2])
            pair.readbacks = sorted((rng.randint(0, 150), rng.getrandbits(32))
                                    for _ in range(rng.choice([0, 1, 2, 4])))
            words = [w for _, w in pair.detections]
            result = tracker.process(pair.tags, pair.cfg, words)
            pairs.append(pair)
            expected.append(result)
            seq = (seq + 1) & 0xFFFF
    return pairs, expected, tracker.events, [s.name for s in scenes]


def stimulus_words(pairs):
    out = [len(pairs)]
    for p in pairs:
        c = p.cfg
        out += [p.reset, p.tags.band, p.tags.slope, p.tags.dt, p.tags.seq, c.gate,
                c.alpha | c.beta << 8, c.m | c.n << 4 | c.coast << 8,
                p.first_delay, p.done_delay, p.gap_after, p.snoop,
                len(p.readbacks), len(p.detections)]
        for delay, select in p.readbacks:
            out += [delay, select]
        for gap, w in p.detections:
            out += [gap, w]
    return out


def expected_words(expected):
    out = []
    for e in expected:
        for w in e["words"]:
            out += [w >> 32, w & 0xFFFFFFFF]
        valid, lead, hit, pos, amp = e["lead"]
        out += [valid << 31 | lead << 28 | hit << 27 | pos, amp, e["any_live"]]
        out += e["history"]
        assert len(out) % EXPECT_WORDS == 0
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--steered", type=int, default=24)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    pairs, expected, events, names = build(args.seed, args.steered)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stim.hex"), "w") as f:
        f.writelines("%08x\n" % w for w in stimulus_words(pairs))
    with open(os.path.join(args.out, "expect.hex"), "w") as f:
        f.writelines("%08x\n" % w for w in expected_words(expected))
    detections = sum(len(p.detections) for p in pairs)
    print("generated %d pairs in %d scenes, %d detections" % (len(pairs), len(names), detections))
    for name in sorted(events):
        print("  %-24s %d" % (name, events[name]))


if __name__ == "__main__":
    main()
