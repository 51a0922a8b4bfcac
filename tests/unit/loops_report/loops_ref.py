#!/usr/bin/env python3
"""Loop reference for the trk_loops testbench"""

import random
import sys

FIELDS = 24
SLOPE_FLOOR = 0x010000


def sat(value, low, high):
    return max(low, min(high, value))


class Loops:
    """Slope loop, slope search and gain loop of the processing description."""

    def __init__(self):
        self.reset()
        self.cover = {"step limit": 0, "slope at min": 0, "slope at max": 0, "gain clamped": 0,
                      "lead change": 0, "search wrap": 0, "search step": 0,
                      "error forgotten": 0}

    def reset(self):
        self.slope = 0x100000
        self.gain = 0x80
        self.error_prev = 0
        self.prev_id = None
        self.forgotten_id = None
        self.search_count = 0

    def update(self, pair):
        cfg = pair["cfg"]
        smin = max(cfg["smin"], SLOPE_FLOOR)
        smax = max(cfg["smax"], smin)
        step = pair["lead_valid"] and pair["lead_hit"]
        restart = 0

        # slope and gain loops
        if step:
            e = cfg["target"] - pair["lead_pos"]
            ep = self.error_prev if self.prev_id == pair["lead_id"] else e
            limit = self.slope >> 9
            delta = sat((cfg["ki"] * e + cfg["kp"] * (e - ep)) >> 8, -limit, limit)
            result = sat(self.slope + delta, smin, smax)

            # count cases in which a wrong previous error would change the word
            stale = sat((cfg["ki"] * e + cfg["kp"] * (e - self.error_prev)) >> 8, -limit, limit)
            if sat(self.slope + stale, smin, smax) != result:
                if self.prev_id is not None and self.prev_id != pair["lead_id"]:
                    self.cover["lead change"] += 1
                if self.prev_id is None and self.forgotten_id == pair["lead_id"]:
                    self.cover["error forgotten"] += 1
            if abs((cfg["ki"] * e + cfg["kp"] * (e - ep)) >> 8) > limit:
                self.cover["step limit"] += 1
            if self.slope + delta < smin:
                self.cover["slope at min"] += 1
            if self.slope + delta > smax:
                self.cover["slope at max"] += 1
            self.slope = result
            self.error_prev = e
            self.prev_id = pair["lead_id"]
            eg = cfg["gtarget"] - pair["lead_amp"]
            gain = self.gain + ((cfg["k"] * eg) >> 16)
            if gain != sat(gain, cfg["gmin"], max(cfg["gmax"], cfg["gmin"])):
                self.cover["gain clamped"] += 1
            self.gain = sat(gain, cfg["gmin"], max(cfg["gmax"], cfg["gmin"]))

        # slope search
        if pair["any_live"]:
            self.search_count = 0
        elif cfg["en"]:
            self.search_count += 1
            hold = cfg["hold"] if cfg["hold"] != 0 else 1
            if self.search_count >= hold:
                self.search_count = 0
                following = self.slope - (self.slope >> 2)
                self.cover["search step"] += 1
                if following < smin:
                    self.cover["search wrap"] += 1
                self.slope = following if following >= smin else smax
                if self.prev_id is not None:
                    self.forgotten_id = self.prev_id
                self.prev_id = None
                restart = 1
        return restart


def default_cfg():
    return {"target": 0x4000, "ki": 0x0100, "kp": 0x0000, "smin": 0x040000, "smax": 0x400000,
            "gtarget": 0x1000, "k": 0x10, "gmin": 0x00, "gmax": 0xFF, "hold": 4, "en": 1}


def random_cfg(rng, regime, cfg):
    cfg = dict(cfg)
    if regime == "track":
        cfg["ki"] = rng.choice([0x0100, 0x0040, rng.randrange(0x400), rng.randrange(0x10000)])
        cfg["kp"] = rng.choice([0, rng.randrange(0x200), rng.randrange(0x10000)])
        cfg["target"] = rng.choice([0x4000, rng.randrange(0x8000)])
    elif regime == "limits":
        cfg["ki"] = rng.choice([0xFFFF, rng.randrange(0x10000)])
        cfg["kp"] = rng.choice([0xFFFF, rng.randrange(0x10000)])
        cfg["smin"] = rng.choice([0, 0x00FFFF, 0x010000, rng.randrange(0x1000000), rng.randrange(0x200000)])
        cfg["smax"] = rng.choice([0xFFFFFF, 0, rng.randrange(0x1000000), cfg["smin"] + rng.randrange(0x10000)]) & 0xFFFFFF
        cfg["gmin"] = rng.randrange(0x100)
        cfg["gmax"] = rng.randrange(0x100)
        cfg["k"] = rng.choice([0xFF, rng.randrange(0x100)])
        cfg["gtarget"] = rng.choice([0, 0xFFFF, rng.randrange(0x10000)])
    elif regime == "reacquire":
        cfg["ki"] = rng.randrange(0x40)
        cfg["kp"] = rng.randrange(0x400, 0x10000)
        cfg["hold"] = rng.randrange(3)
        cfg["en"] = 1
        cfg["smin"] = 0x040000
        cfg["smax"] = 0x400000
    elif regime == "search":
        cfg["hold"] = rng.randrange(16)
        cfg["en"] = rng.choice([1, 1, 1, 0])
        cfg["smin"] = rng.choice([0x040000, rng.randrange(0x800000), 0])
        cfg["smax"] = rng.choice([0x400000, rng.randrange(0x1000000)])
        cfg["kp"] = rng.choice([0, rng.randrange(0x10000)])
    else:
        for name, width in (("target", 15), ("ki", 16), ("kp", 16), ("smin", 24), ("smax", 24),
                            ("gtarget", 16), ("k", 8), ("gmin", 8), ("gmax", 8), ("hold", 4), ("en", 1)):
            cfg[name] = rng.randrange(1 << width)
    return cfg


def random_lead(rng, regime, pair, lead_id, target):
    if regime == "reacquire":
        live = rng.random() < 0.5
        pair["any_live"] = int(live)
        pair["lead_valid"] = int(live)
    elif regime == "search":
        live = rng.random() < 0.1
        pair["any_live"] = int(live)
        pair["lead_valid"] = int(live and rng.random() < 0.5)
    else:
        pair["lead_valid"] = int(rng.random() < 0.9)
        pair["any_live"] = 1 if pair["lead_valid"] else int(rng.random() < 0.5)
    pair["lead_hit"] = int(rng.random() < 0.85)
    if rng.random() < 0.15 and regime != "reacquire":
        lead_id = rng.randrange(8)
    pair["lead_id"] = lead_id
    if regime in ("track", "reacquire"):
        pair["lead_pos"] = sat(target + rng.randint(-1500, 1500), 0, 0x7FFF)
    else:
        pair["lead_pos"] = rng.choice([0, 0x7FFF, rng.randrange(0x8000)])
    pair["lead_amp"] = rng.choice([0, 0xFFFF, rng.randrange(0x10000), rng.randrange(0x2000)])
    return lead_id


def generate(seed, pairs):
    rng = random.Random(seed)
    model = Loops()
    records = []
    cfg = default_cfg()
    lead_id = 0
    regime = "track"
    left = 0
    for index in range(pairs):
        pair = {"reset": 0}
        if left == 0:
            regime = rng.choice(["track", "limits", "search", "reacquire", "random"])
            left = rng.randint(20, 200)
            if index == 0 or rng.random() < 0.2:
                pair["reset"] = 1
                model.reset()
                cfg = default_cfg()
        left -= 1
        if rng.random() < 0.3 or index == 0:
            cfg = random_cfg(rng, regime, cfg)
        pair["cfg"] = cfg
        lead_id = random_lead(rng, regime, pair, lead_id, cfg["target"])
        pair["gap"] = rng.randint(1024, 1200)
        pair["delay"] = rng.choice([737, 736, 520, rng.randint(520, 737)])
        restart = model.update(pair)
        records.append([pair["reset"], pair["gap"], pair["delay"], pair["lead_valid"], pair["lead_id"],
                        pair["lead_hit"], pair["lead_pos"], pair["lead_amp"], pair["any_live"],
                        cfg["target"], cfg["ki"], cfg["kp"], cfg["smin"], cfg["smax"], cfg["gtarget"],
                        cfg["k"], cfg["gmin"], cfg["gmax"], cfg["hold"], cfg["en"],
                        model.slope, model.gain, restart, 0])
    return records, model.cover


def main():
    # Write one record of FIELDS hex words per pair: the pair's stimulus, then
    # the slope word, gain word and search restart expected after its update.
    path = sys.argv[1]
    pairs = int(sys.argv[2])
    seed = int(sys.argv[3])
    records, cover = generate(seed, pairs)
    with open(path, "w") as out:
        out.write(f"{len(records):08x}\n")
        for record in records:
            out.write(" ".join(f"{field:08x}" for field in record) + "\n")
    print(f"loops_ref: {len(records)} pairs, seed {seed}")
    for name, count in cover.items():
        print(f"loops_ref: {name}: {count}")
    missing = [name for name, count in cover.items() if count == 0]
    if missing:
        sys.exit(f"loops_ref: no pair covers {', '.join(missing)}")


if __name__ == "__main__":
    main()
