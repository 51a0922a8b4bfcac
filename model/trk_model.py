# jacksmelt-trk reference model

import argparse
import sys

MASK24 = 0xFFFFFF
UPDATE_LATENCY = 760
CFAR_REF = 8
GUARD = 2
TRACKS = 8
LIST_LIMIT = 64

# Read-back timing margins, in edges.  The response order against a pair
# report and the value of a changing counter depend on pipeline latencies that
# the specification leaves free, so a stimulus that falls inside one of these
# windows is refused.
ORDER_BEFORE = 128
ORDER_AFTER = 16
COUNTER_SETTLE = 8
MEMORY_SETTLE = 32
QUEUE_WINDOW = 64
QUEUE_DEPTH = 4

SWEEPS, CFAR_SCALE, GATE, FILTER, MN, SLOPE_TARGET, SLOPE_KI, SLOPE_KP = range(8)
SLOPE_MIN, SLOPE_MAX, GAIN_TARGET, GAIN_CTRL, SEARCH = range(8, 13)

REGISTER_RESET = {
    SWEEPS: 0x0, CFAR_SCALE: 0x200, GATE: 0x0400, FILTER: 0x4080,
    MN: 0x243, SLOPE_TARGET: 0x4000, SLOPE_KI: 0x0100, SLOPE_KP: 0x0000,
    SLOPE_MIN: 0x040000, SLOPE_MAX: 0x400000, GAIN_TARGET: 0x1000,
    GAIN_CTRL: 0xFF0010, SEARCH: 0x14,
}
REGISTER_MASK = {
    SWEEPS: 0xF, CFAR_SCALE: 0xFFF, GATE: 0xFFFF, FILTER: 0xFFFF,
    MN: 0xFFF, SLOPE_TARGET: 0x7FFF, SLOPE_KI: 0xFFFF, SLOPE_KP: 0xFFFF,
    SLOPE_MIN: 0xFFFFFF, SLOPE_MAX: 0xFFFFFF, GAIN_TARGET: 0xFFFF,
    GAIN_CTRL: 0xFFFFFF, SEARCH: 0x1F,
}

SWEEP_ERRORS, STRAY_BINS, EXTRA_SWEEPS, PACKET_ERRORS = 16, 17, 18, 19
DET_DROPS, REPORT_DROPS, REPORT_LOSSES, READBACK_DROPS = 20, 21, 22, 23
COUNTER_NAMES = {
    SWEEP_ERRORS: "SWEEP_ERRORS", STRAY_BINS: "STRAY_BINS",
    EXTRA_SWEEPS: "EXTRA_SWEEPS", PACKET_ERRORS: "PACKET_ERRORS",
    DET_DROPS: "DET_DROPS", REPORT_DROPS: "REPORT_DROPS",
    REPORT_LOSSES: "REPORT_LOSSES", READBACK_DROPS: "READBACK_DROPS",
}

FREE, ACQUIRING, VALID, COASTING = 0, 1, 2, 3
STATE_NAMES = "FAVC"

SLOPE_RESET = 0x100000
GAIN_RESET = 0x80
SLOPE_FLOOR = 0x010000
INTERVAL_LIMIT = 0xFFFFF


class ModelError(Exception):
    pass


def sat(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def popcount(value):
    return bin(value).count("1")


# Detector

def thresholds(x, scale, ref=CFAR_REF):
    half = ref + GUARD
    prefix = [0]
    for value in x:
        prefix.append(prefix[-1] + value)
    result = {}
    for c in range(half, 512 - half):
        lag = prefix[c - GUARD] - prefix[c - half]
        lead = prefix[c + half + 1] - prefix[c + GUARD + 1]
        result[c] = (scale * (lag + lead)) >> 12
    return result


def cfar_detect(x, direction, scale, ref=CFAR_REF):
    """Every leading edge of one averaged spectrum, as detection words."""
    half = ref + GUARD
    t = thresholds(x, scale, ref)
    words = []
    for c in range(half + 1, 512 - half):
        if x[c] > t[c] and not x[c - 1] > t[c - 1]:
            a = t[c - 1] - x[c - 1]
            b = x[c] - t[c]
            frac = (64 * a) // (a + b)
            pos = ((c - 1) << 6) + frac
            amp = x[c] >> 8
            words.append((amp << 16) | (direction << 15) | pos)
    return words


def detection_fields(word):
    return word & 0x7FFF, (word >> 15) & 1, word >> 16


# Tracker

class Track:
    __slots__ = ("state", "R", "V", "D", "A", "h", "n", "hit")

    def __init__(self):
        self.clear()

    def clear(self):
        self.state = FREE
        self.R = 0
        self.V = 0
        self.D = 0
        self.A = 0
        self.h = 0
        self.n = 0
        self.hit = 0

    def copy(self):
        other = Track()
        for name in self.__slots__:
            setattr(other, name, getattr(self, name))
        return other

    def word(self):
        return ((self.state << 61) | (self.hit << 60) | (self.n << 56)
                | (self.h << 48) | (self.R << 24) | ((self.V & 0xFFFF) << 8)
                | ((self.A >> 8) & 0xFF))

    def history_word(self):
        return (self.state << 30) | (self.hit << 29) | self.R


def pair_constants(slope, band, dt):
    s = max(slope, SLOPE_FLOOR)
    recip = (1 << 32) // s
    kband = 3 if band == 0 else 2
    dtc = max(dt, 2048)
    rdt = (1 << 27) // dtc
    return recip, kband, rdt


def detection_range(pos, kband, recip):
    return min((pos * kband * recip) >> 8, MASK24)


def predict(track, dt):
    return sat(track.R + ((track.V * dt) >> 11), 0, MASK24)


def filter_update(track, P, up, down, alpha, beta, rdt):
    """Alpha-beta update of one live track; up and down are (r, amp) or None."""
    hit = int(up is not None or down is not None)
    if up is not None and down is not None:
        z = (up[0] + down[0]) >> 1
        track.D = sat((down[0] - up[0]) >> 1, -32768, 32767)
    elif up is not None:
        z = sat(up[0] + track.D, 0, MASK24)
    elif down is not None:
        z = sat(down[0] - track.D, 0, MASK24)
    if hit:
        e = z - P
        track.R = sat(P + ((alpha * e) >> 8), 0, MASK24)
        track.V = sat(track.V + ((beta * e * rdt) >> 24), -32768, 32767)
        track.A = max(up[1] if up is not None else 0,
                      down[1] if down is not None else 0)
    else:
        track.R = P
    track.h = ((track.h << 1) | hit) & 0xFF
    track.hit = hit
    return hit


def mn_settings(mn):
    m = mn & 0xF
    n = (mn >> 4) & 0xF
    m = 1 if m == 0 else min(m, 8)
    n = 1 if n == 0 else min(n, 8)
    return m, n, (mn >> 8) & 0xF


def state_step(track, m, n, coast):
    w = popcount(track.h & ((1 << n) - 1))
    if track.state == ACQUIRING:
        track.n = min(track.n + 1, 15)
        if w >= m:
            track.state = VALID
            track.n = 0
        elif track.n >= n:
            track.clear()
    elif track.state == VALID:
        if track.hit:
            track.n = 0
        else:
            track.n = 1
            if track.n <= coast:
                track.state = COASTING
            else:
                track.clear()
    elif track.state == COASTING:
        if track.hit:
            track.state = VALID
            track.n = 0
        else:
            track.n = min(track.n + 1, 15)
            if track.n > coast:
                track.clear()


def tracker_pair(tracks, detections, slope, band, dt, settings):
    """One pair's association, update, state step, lead and acquisition."""
    recip, kband, rdt = pair_constants(slope, band, dt)
    gate = settings[GATE]
    alpha = settings[FILTER] & 0xFF
    beta = (settings[FILTER] >> 8) & 0xFF
    m, n, coast = mn_settings(settings[MN])

    # Convert detections
    items = []
    for direction in (0, 1):
        for index, word in enumerate(detections[direction]):
            pos, _, amp = detection_fields(word)
            items.append({"dir": direction, "index": index, "pos": pos,
                          "amp": amp, "r": detection_range(pos, kband, recip)})

    # Predict live tracks
    live = [t for t in range(TRACKS) if tracks[t].state != FREE]
    prediction = {}
    for t in live:
        P = predict(tracks[t], dt)
        prediction[t] = (P, P - tracks[t].D, P + tracks[t].D)

    # Associate
    best = {}
    associated = set()
    for t in live:
        for direction in (0, 1):
            centre = prediction[t][1 + direction]
            chosen = None
            for item in items:
                if item["dir"] != direction:
                    continue
                distance = abs(item["r"] - centre)
                if distance <= gate:
                    associated.add((direction, item["index"]))
                    if chosen is None or distance < chosen[0]:
                        chosen = (distance, item)
            best[(t, direction)] = None if chosen is None else chosen[1]
    candidate = None
    for item in items:
        if (item["dir"], item["index"]) in associated:
            continue
        key = (item["r"], item["dir"], item["index"])
        if candidate is None or key < candidate[0]:
            candidate = (key, item)
    candidate = None if candidate is None else candidate[1]

    # Update and state step
    for t in live:
        up = best[(t, 0)]
        down = best[(t, 1)]
        filter_update(tracks[t], prediction[t][0],
                      None if up is None else (up["r"], up["amp"]),
                      None if down is None else (down["r"], down["amp"]),
                      alpha, beta, rdt)
    for t in live:
        state_step(tracks[t], m, n, coast)

    # Choose lead
    lead = None
    for t in range(TRACKS):
        if tracks[t].state == VALID:
            if lead is None or tracks[t].R < tracks[lead].R:
                lead = t
    lead_pos = None
    if lead is not None and tracks[lead].hit:
        up = best[(lead, 0)]
        down = best[(lead, 1)]
        if up is not None and down is not None:
            lead_pos = (up["pos"] + down["pos"]) >> 1
        else:
            lead_pos = (up if up is not None else down)["pos"]

    # Start a track
    started = None
    rule = None
    if candidate is not None and (lead is None or candidate["r"] < tracks[lead].R):
        slot = None
        free = [t for t in range(TRACKS) if tracks[t].state == FREE]
        if free:
            slot, rule = free[0], 1
        if slot is None and lead is not None:
            far = [t for t in range(TRACKS) if t != lead
                   and tracks[t].state != FREE and tracks[t].R > tracks[lead].R]
            if far:
                slot = min(far, key=lambda t: (-tracks[t].R, t))
                rule = 2
        if slot is None:
            missed = [t for t in range(TRACKS) if t != lead
                      and tracks[t].state != FREE and not tracks[t].hit]
            if missed:
                slot = min(missed, key=lambda t: (
                    popcount(tracks[t].h & ((1 << n) - 1)), -tracks[t].R, t))
                rule = 3
        if slot is not None:
            track = tracks[slot]
            track.clear()
            track.state = ACQUIRING
            track.R = candidate["r"]
            track.A = candidate["amp"]
            track.h = 1
            track.n = 1
            track.hit = 1
            started = slot
        else:
            rule = 0
    any_live = any(t.state != FREE for t in tracks)
    return {
        "lead": lead,
        "lead_hit": 0 if lead is None else tracks[lead].hit,
        "lead_pos": lead_pos,
        "lead_amp": 0 if lead is None else tracks[lead].A,
        "any_live": any_live,
        "candidate": candidate,
        "started": started,
        "rule": rule,
        "recip": recip,
        "rdt": rdt,
    }


# Loops

def slope_step(slope, target, lead_pos, e_previous, ki, kp, slope_min, slope_max):
    """One slope loop step; returns the new slope word and the error."""
    e = target - lead_pos
    ep = e if e_previous is None else e_previous
    delta = (ki * e + kp * (e - ep)) >> 8
    limit = slope >> 9
    delta = sat(delta, -limit, limit)
    smin = max(slope_min, SLOPE_FLOOR)
    return sat(slope + delta, smin, max(slope_max, smin)), e


def search_step(slope, slope_min, slope_max):
    smin = max(slope_min, SLOPE_FLOOR)
    following = slope - (slope >> 2)
    return following if following >= smin else max(slope_max, smin)


def gain_step(gain, target, lead_amp, control):
    k = control & 0xFF
    gmin = (control >> 8) & 0xFF
    gmax = (control >> 16) & 0xFF
    eg = target - lead_amp
    return sat(gain + ((k * eg) >> 16), gmin, max(gmax, gmin))


class Loops:
    def __init__(self):
        self.slope = SLOPE_RESET
        self.gain = GAIN_RESET
        self.e_previous = None
        self.lead_previous = None
        self.search_count = 0

    def update(self, result, settings):
        search = False
        if result["lead"] is not None and result["lead_hit"]:
            same = self.e_previous is not None and self.lead_previous == result["lead"]
            self.slope, e = slope_step(
                self.slope, settings[SLOPE_TARGET], result["lead_pos"],
                self.e_previous if same else None, settings[SLOPE_KI],
                settings[SLOPE_KP], settings[SLOPE_MIN], settings[SLOPE_MAX])
            self.e_previous = e
            self.lead_previous = result["lead"]
            self.gain = gain_step(self.gain, settings[GAIN_TARGET],
                                  result["lead_amp"], settings[GAIN_CTRL])
        if result["any_live"]:
            self.search_count = 0
        elif settings[SEARCH] & 0x10:
            hold = settings[SEARCH] & 0xF
            self.search_count += 1
            if self.search_count >= max(hold, 1):
                self.search_count = 0
                self.slope = search_step(self.slope, settings[SLOPE_MIN],
                                         settings[SLOPE_MAX])
                self.e_previous = None
                search = True
        return search


# Reports

def pair_report_words(seq, band, up_count, down_count, lead, lead_hit, drops,
                      slope, gain, slope_tag, tracks):
    lead_valid = 0 if lead is None else 1
    lead_number = 0 if lead is None else lead
    first = ((1 << 63) | (1 << 60) | (9 << 56) | (seq << 40) | (band << 39)
             | (up_count << 32) | (down_count << 25) | (lead_number << 22)
             | (lead_valid << 21) | (lead_hit << 20) | (drops & 0xFFFF))
    second = (slope << 32) | (gain << 24) | slope_tag
    return [first, second] + [t.word() for t in tracks]


def readback_word(space, address, data):
    return (1 << 63) | (2 << 60) | (space << 52) | (address << 40) | (data & 0xFFFFFFFF)


# Ingest, averager and event order

class Pair:
    def __init__(self):
        self.active = False
        self.band = 0
        self.sweeps = 0
        self.slope = 0
        self.first_cycle = None
        self.count = [0, 0]
        self.acc = [None, None]


class Sweep:
    def __init__(self, direction, extra):
        self.direction = direction
        self.extra = extra
        self.index = 0
        self.values = []


class TrkModel:
    """Cycle-stamped model; feed() every sampled word in order, then finish()."""

    def __init__(self, cfar_ref=CFAR_REF, band=0):
        self.cfar_ref = cfar_ref
        self.band_function = band if callable(band) else (lambda cycle, b=band: b)
        self.registers = dict(REGISTER_RESET)
        self.counters = {address: 0 for address in COUNTER_NAMES}
        self.counter_changed = {address: None for address in COUNTER_NAMES}
        self.standby = False
        self.band = None
        self.pair = Pair()
        self.sweep = None
        self.leakage = [[None] * 512, [None] * 512]
        self.leakage_loaded = [False, False]
        self.leakage_header = False
        self.leakage_direction = 0
        self.leakage_address = 0
        self.seq = 0
        self.last_completion = None
        self.tracks = [Track() for _ in range(TRACKS)]
        self.loops = Loops()
        self.out_slope = SLOPE_RESET
        self.out_gain = GAIN_RESET
        self.detection_list = {}
        self.history = {}
        self.events = []
        self.fifo = []
        self.readbacks = []
        self.updates = []
        self.pairs = []
        self.last_cycle = -1
        self.finished = False

    # Time

    def advance(self, cycle):
        """Apply every event at an edge before cycle."""
        while self.events and self.events[0][0] < cycle:
            self._apply(self.events.pop(0))

    def slope_at(self, cycle):
        """slope_word in force for a word sampled at edge cycle."""
        self.advance(cycle)
        return self.out_slope

    def gain_at(self, cycle):
        self.advance(cycle)
        return self.out_gain

    def pending_search_edges(self):
        return [event[0] for event in self.events if event[1]["search"]]

    def _apply(self, event):
        edge, record = event
        self.out_slope = record["slope_after"]
        self.out_gain = record["gain_after"]
        self.updates.append((edge, self.out_slope, self.out_gain))
        self.fifo.append((edge, 0, len(self.fifo), record["words"]))
        if record["search"]:
            self._restart(edge)

    def _count(self, address, cycle, amount=1):
        self.counters[address] = min(self.counters[address] + amount, 0xFFFF)
        self.counter_changed[address] = cycle

    # Stream words

    def feed(self, cycle, word):
        if self.finished:
            raise ModelError("feed after finish")
        if cycle <= self.last_cycle:
            raise ModelError(f"cycle {cycle} is not after {self.last_cycle}")
        self.last_cycle = cycle
        self.advance(cycle)
        band = self.band_function(cycle) & 1
        if self.band is not None and band != self.band:
            self._restart(cycle)
        self.band = band
        kind = (word >> 28) & 0xF
        if kind == 0:
            self._bin(cycle, word)
        elif kind == 1:
            address = (word >> 24) & 0xF
            if address in REGISTER_MASK:
                self.registers[address] = word & REGISTER_MASK[address]
            else:
                self._count(PACKET_ERRORS, cycle)
        elif kind == 2:
            self.leakage_direction = (word >> 24) & 1
            self.leakage_address = word & 0x1FF
            self.leakage_loaded[self.leakage_direction] = True
            self.leakage_header = True
        elif kind == 3:
            if self.leakage_header:
                self.leakage[self.leakage_direction][self.leakage_address] = word & MASK24
                self.leakage_address = (self.leakage_address + 1) & 0x1FF
            else:
                self._count(PACKET_ERRORS, cycle)
        elif kind == 4:
            self._readback(cycle, (word >> 24) & 0xF, word & 0xFFF)
        elif kind == 5:
            if word & 1:
                self._restart(cycle)
                self.standby = True
            else:
                self.standby = False
        else:
            self._count(PACKET_ERRORS, cycle)

    def _restart(self, cycle):
        if self.sweep is not None:
            self._count(SWEEP_ERRORS, cycle)
            self.sweep = None
        self.pair = Pair()

    def _bin(self, cycle, word):
        power = word & MASK24
        direction = (word >> 24) & 1
        first = (word >> 25) & 1
        last = (word >> 26) & 1
        if self.standby:
            self._count(STRAY_BINS, cycle)
            return
        if first:
            if self.sweep is not None:
                self._restart(cycle)
            pair = self.pair
            if not pair.active:
                pair.active = True
                pair.band = self.band
                pair.sweeps = min(self.registers[SWEEPS], 8)
                pair.slope = self.out_slope
                pair.first_cycle = cycle
            extra = pair.count[direction] >= (1 << pair.sweeps)
            if extra:
                self._count(EXTRA_SWEEPS, cycle)
            self.sweep = Sweep(direction, extra)
        else:
            if self.sweep is None:
                self._count(STRAY_BINS, cycle)
                return
            if direction != self.sweep.direction:
                self._restart(cycle)
                return
            self.sweep.index += 1
        sweep = self.sweep
        index = sweep.index
        if not sweep.extra:
            if self.leakage_loaded[direction]:
                leak = self.leakage[direction][index]
                sweep.values.append(None if leak is None else max(0, power - leak))
            else:
                sweep.values.append(power)
        if last and index < 511:
            self._restart(cycle)
            return
        if index == 511:
            if not last:
                self._restart(cycle)
                return
            self.sweep = None
            if sweep.extra:
                return
            if None in sweep.values:
                raise ModelError(f"sweep ending at {cycle} used unwritten leakage")
            pair = self.pair
            if pair.count[direction] == 0:
                pair.acc[direction] = list(sweep.values)
            else:
                pair.acc[direction] = [a + v for a, v in zip(pair.acc[direction], sweep.values)]
            pair.count[direction] += 1
            target = 1 << pair.sweeps
            if pair.count[0] >= target and pair.count[1] >= target:
                self._complete(cycle)

    # Pair processing

    def _interval(self, end):
        start = 0 if self.last_completion is None else self.last_completion
        counts = 0
        for edge in range(start + 1, end + 1):
            counts += 3 if self.band_function(edge) & 1 else 2
            if counts >= INTERVAL_LIMIT:
                return INTERVAL_LIMIT
        return counts

    def _complete(self, E):
        pair = self.pair
        settings = dict(self.registers)
        seq = self.seq
        self.seq = (self.seq + 1) & 0xFFFF
        dt = self._interval(E)
        self.last_completion = E
        self.pair = Pair()
        U = E + UPDATE_LATENCY

        # Detect
        x = [[value >> pair.sweeps for value in pair.acc[d]] for d in (0, 1)]
        found = [cfar_detect(x[d], d, settings[CFAR_SCALE], self.cfar_ref) for d in (0, 1)]
        kept = [found[d][:LIST_LIMIT] for d in (0, 1)]
        dropped = [min(max(len(found[d]) - LIST_LIMIT, 0), 255) for d in (0, 1)]
        drops = dropped[0] + dropped[1]
        page = seq & 1
        for d in (0, 1):
            for index, word in enumerate(kept[d]):
                self.detection_list[(page << 7) | (d << 6) | index] = (word, E, U)
        self._count(DET_DROPS, E, drops)
        self.counter_changed[DET_DROPS] = None

        # Track
        before = [t.copy() for t in self.tracks]
        result = tracker_pair(self.tracks, kept, pair.slope, pair.band, dt, settings)
        for t in range(TRACKS):
            self.history[(t << 5) | (seq & 31)] = (self.tracks[t].history_word(), E, U)

        # Loops and report
        slope_before = self.loops.slope
        search = self.loops.update(result, settings)
        words = pair_report_words(
            seq, pair.band, len(kept[0]), len(kept[1]), result["lead"],
            result["lead_hit"], drops, self.loops.slope, self.loops.gain,
            pair.slope, self.tracks)
        record = {
            "seq": seq, "E": E, "U": U, "first": pair.first_cycle,
            "band": pair.band, "sweeps": pair.sweeps, "slope_tag": pair.slope,
            "dt": dt, "edges": [len(found[0]), len(found[1])], "kept": kept,
            "drops": drops, "before": before, "settings": settings,
            "tracks": [t.copy() for t in self.tracks], "result": result,
            "slope_before": slope_before, "slope_after": self.loops.slope,
            "gain_after": self.loops.gain, "search": search, "words": words,
        }
        self.pairs.append(record)
        self.events.append((U, record))
        self.events.sort(key=lambda event: event[0])

    # Read-back

    def _readback(self, cycle, space, address):
        recent = [r for r in self.readbacks if r[0] > cycle - QUEUE_WINDOW]
        if len(recent) >= QUEUE_DEPTH:
            raise ModelError(f"read-back at {cycle}: more than {QUEUE_DEPTH} "
                             f"requests within {QUEUE_WINDOW} edges")
        if space == 0:
            if address in REGISTER_MASK:
                data = self.registers[address]
            elif address in COUNTER_NAMES:
                changed = self.counter_changed[address]
                if changed is not None and cycle - changed <= COUNTER_SETTLE:
                    raise ModelError(f"read-back at {cycle} of {COUNTER_NAMES[address]}"
                                     f" changed at {changed}")
                data = self.counters[address]
            else:
                data = 0
        elif space in (1, 2):
            memory = self.detection_list if space == 1 else self.history
            name = "detection list" if space == 1 else "track history"
            if address > 0xFF:
                raise ModelError(f"read-back at {cycle}: {name} address {address:#x} over 8 bits")
            entry = memory.get(address)
            if entry is None:
                raise ModelError(f"read-back at {cycle}: {name} entry {address:#x} never written")
            if cycle <= entry[2] + ORDER_AFTER:
                raise ModelError(f"read-back at {cycle}: {name} entry {address:#x} "
                                 f"written by the pair completed at {entry[1]}")
            data = entry[0]
        else:
            data = 0
        self.readbacks.append((cycle, space, address))
        self.fifo.append((cycle, 1, len(self.fifo), [readback_word(space, address, data)]))

    # End

    def finish(self):
        if not self.finished:
            self.advance(1 << 62)
            self.finished = True
            self._check_readbacks()
        order = sorted(self.fifo, key=lambda entry: (entry[0], entry[2]))
        reports = [word for entry in order for word in entry[3]]
        return reports, list(self.updates)

    def _check_readbacks(self):
        for cycle, space, address in self.readbacks:
            for record in self.pairs:
                U = record["U"]
                if U - ORDER_BEFORE <= cycle <= U + ORDER_AFTER:
                    raise ModelError(f"read-back at {cycle} too close to the "
                                     f"pair report at {U}")
                E = record["E"]
                if space == 0 and address == DET_DROPS and E <= cycle <= U + ORDER_AFTER:
                    raise ModelError(f"read-back at {cycle} of DET_DROPS during "
                                     f"the pair completed at {E}")
                if space in (1, 2) and cycle < E <= cycle + MEMORY_SETTLE:
                    seq = record["seq"]
                    if space == 1:
                        page = address >> 7
                        d = (address >> 6) & 1
                        index = address & 63
                        written = page == (seq & 1) and index < len(record["kept"][d])
                    else:
                        written = (address & 31) == (seq & 31)
                    if written:
                        raise ModelError(f"read-back at {cycle} of entry {address:#x}"
                                         f" just before the pair completed at {E}")


def run(stream, band=0, cfar_ref=CFAR_REF):
    """Reports (FIFO order) and updates for a list of (cycle, word)."""
    model = TrkModel(cfar_ref=cfar_ref, band=band)
    for cycle, word in stream:
        model.feed(cycle, word)
    reports, updates = model.finish()
    return reports, updates, model


# Files

GENERATED = "// Generated by model/gen_cases.py; do not edit"


def read_stimulus(path):
    stream = []
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("//")]
        for cycle, line in enumerate(lines):
            value = int(line.split()[0], 16)
            if value == 0x1FFFFFFFF:
                break
            if value >> 32:
                stream.append((cycle, value & 0xFFFFFFFF))
    return stream


def write_words(path, words):
    with open(path, "w") as handle:
        handle.write(GENERATED + "\n")
        handle.write(f"{len(words):016X}\n")
        for word in words:
            handle.write(f"{word:016X}\n")


def update_words(updates):
    return [(edge << 32) | (slope << 8) | gain for edge, slope, gain in updates]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the reference model on a stimulus file.")
    parser.add_argument("stimulus")
    parser.add_argument("--cfar-ref", type=int, default=CFAR_REF)
    parser.add_argument("--band", type=int, default=0)
    parser.add_argument("--output", help="prefix for .reports.hex and .updates.hex")
    args = parser.parse_args(argv)
    reports, updates, model = run(read_stimulus(args.stimulus), args.band, args.cfar_ref)
    if args.output:
        write_words(args.output + ".reports.hex", reports)
        write_words(args.output + ".updates.hex", update_words(updates))
    print(f"{len(model.pairs)} pairs, {len(reports)} report words, {len(updates)} updates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
