# Tracker reference model

FREE = 0
ACQUIRING = 1
VALID = 2
COASTING = 3

RANGE_MAX = 0xFFFFFF


def sat(value, low, high):
    return max(low, min(high, value))


def limit_mn(value):
    return sat(value if value else 1, 1, 8)


class Track:
    def __init__(self):
        self.clear()

    def clear(self):
        self.state = FREE
        self.range = 0
        self.rate = 0
        self.doppler = 0
        self.amp = 0
        self.history = 0
        self.count = 0
        self.hit = 0

    def word(self):
        return (self.state << 61 | self.hit << 60 | self.count << 56
                | self.history << 48 | self.range << 24
                | (self.rate & 0xFFFF) << 8 | self.amp >> 8)

    def history_entry(self):
        return self.state << 30 | self.hit << 29 | self.range


class Settings:
    def __init__(self, gate=0x400, alpha=0x80, beta=0x40, m=3, n=4, coast=2):
        self.gate = gate
        self.alpha = alpha
        self.beta = beta
        self.m = m
        self.n = n
        self.coast = coast


class Tags:
    def __init__(self, band, slope, dt, seq):
        self.band = band
        self.slope = slope
        self.dt = dt
        self.seq = seq


def pair_constants(tags):
    s = max(tags.slope, 0x010000)
    recip = (1 << 32) // s
    kband = 3 if tags.band == 0 else 2
    dtc = max(tags.dt, 2048)
    rdt = (1 << 27) // dtc
    return recip, kband, rdt


def detection_range(pos, recip, kband):
    return min((pos * kband * recip) >> 8, RANGE_MAX)


def predict(track, dt):
    p = sat(track.range + ((track.rate * dt) >> 11), 0, RANGE_MAX)
    return p, p - track.doppler, p + track.doppler


class Tracker:
    """State of the eight tracks; process() runs one averaged pair."""

    def __init__(self):
        self.tracks = [Track() for _ in range(8)]
        self.memory = {}
        self.events = {}

    def count(self, name):
        self.events[name] = self.events.get(name, 0) + 1

    def predictions(self, tags):
        return [predict(t, tags.dt) if t.state != FREE else None for t in self.tracks]

    def process(self, tags, cfg, detections):
        recip, kband, rdt = pair_constants(tags)
        live = [t.state != FREE for t in self.tracks]
        pred = self.predictions(tags)
        for i, t in enumerate(self.tracks):
            if live[i]:
                raw = t.range + ((t.rate * tags.dt) >> 11)
                if raw != pred[i][0]:
                    self.count("prediction_sat")
                if pred[i][1] < 0:
                    self.count("prediction_up_negative")

        # Associate in arrival order
        best = [[None, None] for _ in range(8)]
        candidate = None
        for word in detections:
            pos = word & 0x7FFF
            direction = (word >> 15) & 1
            amp = (word >> 16) & 0xFFFF
            r = detection_range(pos, recip, kband)
            if r == RANGE_MAX:
                self.count("range_clamped")
            associated = False
            for i in range(8):
                if not live[i]:
                    continue
                distance = abs(r - pred[i][1 + direction])
                if distance > cfg.gate:
                    continue
                associated = True
                if distance == cfg.gate:
                    self.count("gate_edge")
                entry = best[i][direction]
                if entry is None or distance < entry[0]:
                    best[i][direction] = (distance, r, amp, pos)
                elif distance == entry[0]:
                    self.count("best_tie")
            if not associated:
                if candidate is not None and r == candidate[0]:
                    self.count("candidate_tie")
                if candidate is None or r < candidate[0] or (
                        r == candidate[0] and direction == 0 and candidate[1] == 1):
                    candidate = (r, direction, amp)

        # Update every track that was live at the start of the scan
        m = limit_mn(cfg.m)
        n = limit_mn(cfg.n)
        mask = (1 << n) - 1
        for i, t in enumerate(self.tracks):
            t.hit = 0
            if not live[i]:
                continue
            p = pred[i][0]
            up, down = best[i]
            hit = up is not None or down is not None
            if up is not None and down is not None:
                z = (up[1] + down[1]) >> 1
                d = (down[1] - up[1]) >> 1
                if d != sat(d, -32768, 32767):
                    self.count("doppler_sat")
                t.doppler = sat(d, -32768, 32767)
            elif up is not None:
                z = sat(up[1] + t.doppler, 0, RANGE_MAX)
                if z != up[1] + t.doppler:
                    self.count("z_sat")
            elif down is not None:
                z = sat(down[1] - t.doppler, 0, RANGE_MAX)
                if z != down[1] - t.doppler:
                    self.count("z_sat")
            if hit:
                e = z - p
                t.range = sat(p + ((cfg.alpha * e) >> 8), 0, RANGE_MAX)
                v = t.rate + ((cfg.beta * e * rdt) >> 24)
                if v != sat(v, -32768, 32767):
                    self.count("rate_sat")
                t.rate = sat(v, -32768, 32767)
                t.amp = max(up[2] if up else 0, down[2] if down else 0)
            else:
                t.range = p
            t.history = ((t.history << 1) | hit) & 0xFF
            t.hit = int(hit)

            # Step the state
            w = bin(t.history & mask).count("1")
            if t.state == ACQUIRING:
                t.count = min(t.count + 1, 15)
                if w >= m:
                    t.state = VALID
                    t.count = 0
                    self.count("validated")
                elif t.count >= n:
                    t.clear()
                    self.count("acquisition_expired")
            elif t.state == VALID:
                if hit:
                    t.count = 0
                else:
                    t.count = 1
                    if t.count <= cfg.coast:
                        t.state = COASTING
                        self.count("coasting")
                    else:
                        t.clear()
                        self.count("valid_dropped")
            elif t.state == COASTING:
                if hit:
                    t.state = VALID
                    t.count = 0
                    self.count("reacquired")
                else:
                    t.count = min(t.count + 1, 15)
                    if t.count > cfg.coast:
                        t.clear()
                        self.count("coast_expired")

        # Choose the lead
        lead = None
        for i, t in enumerate(self.tracks):
            if t.state == VALID and lead is not None and t.range == self.tracks[lead].range:
                self.count("lead_tie")
            if t.state == VALID and (lead is None or t.range < self.tracks[lead].range):
                lead = i

        # Start a track from the candidate
        if candidate is not None and (lead is None or candidate[0] < self.tracks[lead].range):
            slot = None
            rule = 0
            for i, t in enumerate(self.tracks):
                if t.state == FREE:
                    slot = i
                    rule = 1
                    break
            if slot is None and lead is not None:
                lead_range = self.tracks[lead].range
                for i, t in enumerate(self.tracks):
                    if t.state != FREE and i != lead and t.range > lead_range:
                        if slot is not None and t.range == self.tracks[slot].range:
                            self.count("rule2_tie")
                        if slot is None or t.range > self.tracks[slot].range:
                            slot = i
                            rule = 2
            if slot is None:
                key = None
                for i, t in enumerate(self.tracks):
                    if t.state != FREE and i != lead and not t.hit:
                        w = bin(t.history & mask).count("1")
                        this = (w, -t.range)
                        if key is not None and this == key:
                            self.count("rule3_tie")
                        if key is None or this < key:
                            key = this
                            slot = i
                            rule = 3
            if slot is None:
                self.count("candidate_dropped")
            else:
                self.count("start_rule%d" % rule)
                if lead is not None:
                    self.count("start_nearer_than_lead")
                t = self.tracks[slot]
                t.clear()
                t.state = ACQUIRING
                t.range = candidate[0]
                t.amp = candidate[2]
                t.history = 1
                t.count = 1
                t.hit = 1

        # Write the history
        for i, t in enumerate(self.tracks):
            self.memory[i << 5 | (tags.seq & 31)] = t.history_entry()

        # Outputs to the loops
        any_live = any(t.state != FREE for t in self.tracks)
        if lead is None:
            lead_out = (0, 0, 0, 0, 0)
        else:
            t = self.tracks[lead]
            up, down = best[lead]
            if up is not None and down is not None:
                pos = (up[3] + down[3]) >> 1
            elif up is not None:
                pos = up[3]
            elif down is not None:
                pos = down[3]
            else:
                pos = 0
            lead_out = (1, lead, t.hit, pos, t.amp)
        if any(t.state == COASTING for t in self.tracks):
            self.count("pairs_with_coasting")
        if all(t.state != FREE for t in self.tracks):
            self.count("pairs_table_full")
        return {
            "words": [t.word() for t in self.tracks],
            "lead": lead_out,
            "any_live": int(any_live),
            "history": [t.history_entry() for t in self.tracks],
        }
