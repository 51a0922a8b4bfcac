# jacksmelt-trk test case generator

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trk_model as tm  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
LOG_DIR = os.path.join(ROOT, "build", "model")

NOISE = 4096.0
KBAND = 3
END_MARK = 0x1FFFFFFFF

# Set the threshold to twice the mean of both windows
SCALE = 4096 // tm.CFAR_REF


# Spectra

def bin_of_range(range_units, slope, kband=KBAND):
    return range_units * slope / (kband * 2.0 ** 24 * 64)


def range_of_bin(position, slope=tm.SLOPE_RESET, kband=KBAND):
    return position * kband * 2.0 ** 24 * 64 / slope


def echo_profile(q, amplitude, rise=1.2, tail=25.0, tau=8.0, plateau=0.3):
    """Cell powers of one extended return whose leading edge is at bin q."""
    powers = np.zeros(512)
    low = max(int(math.floor(q)), 0)
    high = min(int(math.ceil(q + rise + tail)) + 1, 511)
    if low > 511 or high < low:
        return powers
    cells = np.arange(low, high + 1)
    t = cells[:, None] + (np.arange(16)[None, :] + 0.5) / 16.0
    u = t - q
    shape = np.where(u < 0.0, 0.0,
                     np.where(u < rise, u / rise,
                              np.where(u < rise + tail,
                                       plateau + (1.0 - plateau) * np.exp(-(u - rise) / tau),
                                       0.0)))
    powers[low:high + 1] = amplitude * shape.mean(axis=1)
    return powers


def leakage_spectrum(direction):
    """Transmitter leakage with a near spur, different in each direction."""
    index = np.arange(512)
    base = 0xC00000 * np.exp(-index / 4.0) + 3000.0 * np.exp(-index / 150.0)
    spur = echo_profile(40.3 if direction == 0 else 44.7, 0x180000, tail=30.0, tau=10.0)
    return np.clip(np.rint(base + spur), 0, 0x7FFFFF).astype(np.int64)


class Surface:
    def __init__(self, range_units, amplitude=1.0e6, rate=0.0, doppler=0.0,
                 start=0, stop=None, reference=0, **shape):
        self.range_units = range_units
        self.amplitude = amplitude
        self.rate = rate
        self.doppler = doppler
        self.start = start
        self.stop = stop
        self.reference = reference
        self.shape = shape

    def range_at(self, cycle):
        return self.range_units + self.rate * (cycle - self.reference)

    def visible(self, cycle):
        return cycle >= self.start and (self.stop is None or cycle < self.stop)


class Scene:
    def __init__(self, rng, noise=NOISE, shape=24, surfaces=None, leakage=None, kband=KBAND):
        self.rng = rng
        self.noise = noise
        self.shape = shape
        self.surfaces = surfaces if surfaces is not None else []
        self.leakage = leakage
        self.kband = kband

    def spectrum(self, cycle, direction, slope, gain, spikes=()):
        powers = self.rng.gamma(self.shape, self.noise / self.shape, 512)
        factor = 2.0 ** ((gain - 128) / 32.0)
        centre = cycle + 256
        for surface in self.surfaces:
            if not surface.visible(cycle):
                continue
            q = bin_of_range(surface.range_at(centre), slope, self.kband)
            q += surface.doppler if direction else -surface.doppler
            powers += echo_profile(q, surface.amplitude * factor, **surface.shape)
        for position, level in spikes:
            powers[position] += level * self.noise
        if self.leakage is not None:
            powers += self.leakage[direction]
        return np.clip(np.rint(powers), 0, tm.MASK24).astype(np.int64)


# Stream assembly

def bin_word(power, direction, first=False, last=False, spare=False):
    return ((int(power) & tm.MASK24) | (direction << 24) | (int(first) << 25)
            | (int(last) << 26) | (int(spare) << 27))


class Builder:
    def __init__(self, name, seed, band=0):
        self.name = name
        self.band = band
        self.rng = np.random.default_rng(seed)
        self.model = tm.TrkModel(cfar_ref=tm.CFAR_REF, band=band)
        self.lines = []
        self.notes = []

    @property
    def cycle(self):
        return len(self.lines)

    def word(self, value):
        if value == 0xFFFFFFFF:
            raise ValueError("the end mark is not a stream word")
        self.model.feed(self.cycle, value)
        self.lines.append((1 << 32) | value)

    def idle(self, count):
        self.lines.extend([0] * count)

    def idle_until(self, cycle):
        if cycle > self.cycle:
            self.idle(cycle - self.cycle)

    # Packets

    def write(self, address, data):
        self.word((1 << 28) | ((address & 0xF) << 24) | (data & tm.MASK24))

    def readback(self, space, address):
        self.word((4 << 28) | ((space & 0xF) << 24) | (address & 0xFFF))

    def standby(self, enter):
        self.word((5 << 28) | int(enter))

    def leakage_header(self, direction, start):
        self.word((2 << 28) | (direction << 24) | (start & 0x1FF))

    def leakage_data(self, value):
        self.word((3 << 28) | (int(value) & tm.MASK24))

    def load_leakage(self, direction, values, start=0):
        self.leakage_header(direction, start)
        for offset in range(512):
            self.leakage_data(values[(start + offset) & 0x1FF])

    # Read-back timing

    def update_edges(self):
        return [record["U"] for record in self.model.pairs]

    def readback_safe(self, cycle):
        for U in self.update_edges():
            if U - tm.ORDER_BEFORE - 8 <= cycle <= U + tm.ORDER_AFTER + 8:
                return False
        return True

    def wait_readback_safe(self):
        while not self.readback_safe(self.cycle):
            self.idle(1)

    def readbacks(self, requests, spacing=72):
        """Requests in bursts of four, away from report starts."""
        for start in range(0, len(requests), 4):
            self.wait_readback_safe()
            burst_start = self.cycle
            for space, address in requests[start:start + 4]:
                self.readback(space, address)
            self.idle_until(burst_start + spacing)

    # Sweeps

    def avoid_search_step(self, length=512):
        """Keep sweep boundaries away from a search step's restart edge."""
        while True:
            start = self.cycle
            end = start + length - 1
            close = [U for U in self.model.pending_search_edges()
                     if abs(U - start) <= 8 or abs(U - end) <= 8]
            if not close:
                return
            self.idle(1)

    def sweep(self, direction, powers, length=512, first=True, last_index=511,
              packets=None, spare=()):
        for index in range(length):
            for value in (packets or {}).get(index, ()):
                self.word(value)
            power = powers[min(index, 511)]
            self.word(bin_word(power, direction, first and index == 0,
                               index == last_index, index in spare))

    def scene_sweep(self, scene, direction, spikes=(), powers=None, **options):
        self.avoid_search_step(options.get("length", 512))
        slope = self.model.slope_at(self.cycle)
        gain = self.model.gain_at(self.cycle)
        if powers is None:
            powers = scene.spectrum(self.cycle, direction, slope, gain, spikes)
        self.sweep(direction, powers, **options)

    def scene_pair(self, scene, spikes=((), ()), **options):
        self.scene_sweep(scene, 0, spikes[0], **options)
        self.scene_sweep(scene, 1, spikes[1], **options)

    def finish_pairs(self, margin=40):
        """Idle until every pending report has been written."""
        edges = self.update_edges()
        if edges:
            self.idle_until(max(edges) + tm.ORDER_AFTER + margin)

    def counter_readbacks(self, addresses=range(16, 24)):
        self.finish_pairs()
        self.idle(tm.COUNTER_SETTLE + 4)
        self.readbacks([(0, address) for address in addresses])

    def close(self, margin=200):
        self.finish_pairs()
        self.idle(margin)

    # Output

    def write_files(self, directory):
        reports, updates = self.model.finish()
        lines = self.lines + [END_MARK]
        with open(os.path.join(directory, self.name + ".stim.hex"), "w") as handle:
            handle.write(tm.GENERATED + "\n")
            for value in lines:
                handle.write(f"{value:09X}\n")
        tm.write_words(os.path.join(directory, self.name + ".reports.hex"), reports)
        tm.write_words(os.path.join(directory, self.name + ".updates.hex"),
                       tm.update_words(updates))
        return reports, updates


# Pair log

def track_text(track):
    if track.state == tm.FREE:
        return "-"
    return (f"{tm.STATE_NAMES[track.state]}{'*' if track.hit else ' '}"
            f"R={track.R} V={track.V} D={track.D} A={track.A} h={track.h:02x} n={track.n}")


def pair_log(model):
    lines = []
    for record in model.pairs:
        result = record["result"]
        lead = result["lead"]
        lines.append(
            f"pair {record['seq']}: first {record['first']} E {record['E']} U {record['U']}"
            f" sweeps {record['sweeps']} band {record['band']} dt {record['dt']}"
            f" tag {record['slope_tag']:#08x} edges {record['edges']} drops {record['drops']}"
            f" lead {lead} hit {result['lead_hit']} pos {result['lead_pos']}"
            f" started {result['started']} rule {result['rule']}"
            f" slope {record['slope_after']:#08x} gain {record['gain_after']}"
            f"{' SEARCH' if record['search'] else ''}")
        for number, track in enumerate(record["tracks"]):
            if track.state != tm.FREE:
                lines.append(f"    track {number}: {track_text(track)}")
    lines.append("counters: " + ", ".join(
        f"{tm.COUNTER_NAMES[a]}={model.counters[a]}" for a in sorted(tm.COUNTER_NAMES)))
    return "\n".join(lines) + "\n"


# Cases

def level_surface(position, amplitude=1.3e6, **options):
    return Surface(range_of_bin(position), amplitude, **options)


def case_workload():
    b = Builder("workload", 101)
    b.write(tm.CFAR_SCALE, SCALE)
    b.write(tm.SLOPE_KI, 0x2000)
    leakage = [leakage_spectrum(0), leakage_spectrum(1)]
    scene = Scene(b.rng, surfaces=[level_surface(264.0), level_surface(351.0, 0.6e6)],
                  leakage=leakage)
    b.idle(8)
    b.load_leakage(0, leakage[0])
    b.load_leakage(1, leakage[1], start=300)
    sustained = b.cycle
    for _ in range(30):
        b.scene_pair(scene)
    b.notes.append(f"The sustained part runs from cycle {sustained} to {b.cycle - 1}.")
    b.counter_readbacks()
    b.close()
    return b


CONFIG_TEST = {address: 0xFFFFFF for address in range(13)}
CONFIG_OPERATING = {
    tm.SWEEPS: 0x0, tm.CFAR_SCALE: SCALE, tm.GATE: 0x0800, tm.FILTER: 0x3090,
    tm.MN: 0x353, tm.SLOPE_TARGET: 0x3E00, tm.SLOPE_KI: 0x0800, tm.SLOPE_KP: 0x0200,
    tm.SLOPE_MIN: 0x050000, tm.SLOPE_MAX: 0x300000, tm.GAIN_TARGET: 0x0F00,
    tm.GAIN_CTRL: 0xE02040, tm.SEARCH: 0x13,
}


def packet(kind, payload):
    return (kind << 28) | payload


def write_word(address, data):
    return packet(1, ((address & 0xF) << 24) | (data & tm.MASK24))


def readback_request(space, address):
    return packet(4, ((space & 0xF) << 24) | (address & 0xFFF))


def case_config():
    b = Builder("config", 202)
    scene = Scene(b.rng, surfaces=[level_surface(250.0)])

    # Packets that count as errors
    b.idle(4)
    b.leakage_data(0x123456)
    b.idle(3)
    for kind in range(6, 15):
        b.word(packet(kind, 0x0ABCDE))
        b.idle(1)
    for address in (13, 14, 15):
        b.write(address, 0x55AA55)
    b.idle(16)

    # Reset values, reserved bits, operating values
    b.readbacks([(0, a) for a in list(range(13)) + list(range(16, 24))])
    for address, value in CONFIG_TEST.items():
        b.write(address, value)
    b.idle(8)
    b.readbacks([(0, a) for a in range(13)])
    for address, value in CONFIG_OPERATING.items():
        b.write(address, value)
    b.idle(8)
    b.readbacks([(0, a) for a in range(13)]
                + [(0, 13), (0, 15), (0, 24), (0, 31), (0, 0x0FF), (0, 0x110),
                   (3, 0x005), (15, 0x010)])
    b.idle(40)

    # Pair 0
    b.scene_pair(scene)
    first_end = b.model.pairs[-1]["E"]

    # Pair 1 with packets between bins, list and history of pair 0 in its down sweep
    up_packets = {
        10: [write_word(tm.GATE, 0x0800)],
        50: [readback_request(0, tm.GATE), readback_request(0, tm.FILTER),
             readback_request(0, tm.MN), readback_request(0, 16 + 3)],
        200: [packet(9, 0x000001)],
        260: [readback_request(0, tm.SLOPE_TARGET)],
        400: [write_word(tm.GAIN_TARGET, 0x0F00), packet(14, 0x00FFFF)],
    }
    down_packets = {
        300: [readback_request(1, 0x00), readback_request(1, 0x40),
              readback_request(2, 0x00), readback_request(2, 0x20)],
        400: [readback_request(2, 0x40), readback_request(2, 0x60)],
        480: [readback_request(5, 0x123)],
    }
    b.scene_sweep(scene, 0, packets=up_packets)
    b.scene_sweep(scene, 1, packets=down_packets)
    if b.model.pairs[-1]["E"] - first_end < 1024:
        raise RuntimeError("config: pair 1 timing")

    # Pair 2: a write at E - 1 applies to it, a write at E + 1 to pair 3
    b.scene_sweep(scene, 0)
    b.scene_sweep(scene, 1, packets={511: [write_word(tm.CFAR_SCALE, SCALE + SCALE // 8)]})
    b.write(tm.GATE, 0x0A00)

    # Pair 3: a change of SWEEPS during the pair applies to pair 4
    b.scene_sweep(scene, 0, packets={100: [write_word(tm.SWEEPS, 2)]})
    b.scene_sweep(scene, 1)

    # Pairs 4 to 6 at four sweeps per direction, then back to one
    for number in range(3):
        for sweep in range(4):
            packets = None
            if number == 2 and sweep == 1:
                packets = {256: [write_word(tm.SWEEPS, 0)]}
            b.scene_sweep(scene, 0, packets=packets)
            b.scene_sweep(scene, 1)
    b.scene_pair(scene)

    # Slope tag at the update edge: old slope at U, new slope at U + 1
    b.idle_until(b.model.pairs[-1]["U"])
    b.scene_pair(scene)
    b.idle_until(b.model.pairs[-1]["U"] + 1)
    b.scene_pair(scene)
    at_update, after_update = b.model.pairs[-2:]
    b.notes.append(f"Pair {at_update['seq']} starts at the previous update edge and carries "
                   f"the old slope word {at_update['slope_tag']:#08x}, and pair "
                   f"{after_update['seq']} starts one edge after it and carries the new "
                   f"word {after_update['slope_tag']:#08x}.")

    # List, history, registers and counters
    b.finish_pairs()
    last = b.model.pairs[-1]
    previous = b.model.pairs[-2]
    requests = []
    for record in (previous, last):
        page = record["seq"] & 1
        for d in (0, 1):
            for index in range(len(record["kept"][d])):
                requests.append((1, (page << 7) | (d << 6) | index))
    for seq in (3, previous["seq"], last["seq"]):
        requests += [(2, (t << 5) | (seq & 31)) for t in range(8)]
    requests += [(0, a) for a in range(13)]
    requests += [(0, a) for a in range(16, 24)]
    b.idle(tm.COUNTER_SETTLE + 4)
    b.readbacks(requests)
    b.close()
    return b


def case_leakage():
    b = Builder("leakage", 303)
    b.write(tm.CFAR_SCALE, SCALE)
    leakage = [leakage_spectrum(0), leakage_spectrum(1)]
    surface = level_surface(240.0, 1.2e6)
    scene = Scene(b.rng, surfaces=[surface], leakage=leakage)

    # Without subtraction the spur is the nearest edge
    for _ in range(4):
        b.scene_pair(scene)
    b.load_leakage(0, leakage[0])
    b.load_leakage(1, leakage[1], start=500)
    for _ in range(7):
        b.scene_pair(scene)

    # Loads between the bins of an up sweep
    slope = b.model.slope_at(b.cycle)
    centre = int(bin_of_range(surface.range_at(b.cycle + 256), slope))

    # Raise the entries by a falling ramp, because under a flat raise the
    # threshold drops by about as much as the cells and the edge stays in place
    raised = leakage[0].copy()
    raised[centre - 1:centre + 15] += 300000 * (16 - np.arange(16)) // 16
    near = leakage[1].copy()
    near[19:40] = np.minimum(near[19:40] * 2 + 20000, 0x7FFFFF)
    up_packets = {60: [packet(2, (0 << 24) | (centre - 1))]}
    for offset in range(16):
        up_packets[62 + 3 * offset] = [packet(3, int(raised[centre - 1 + offset]))]
    up_packets[120] = [packet(2, (1 << 24) | 19)]
    for offset in range(21):
        up_packets[122 + 2 * offset] = [packet(3, int(near[19 + offset]))]
    up_packets[300] = [packet(2, (0 << 24) | 10)]
    for offset in range(11):
        up_packets[302 + offset] = [packet(3, int(leakage[0][10 + offset] + 5000))]
    b.scene_sweep(scene, 0, packets=up_packets)
    b.scene_sweep(scene, 1)
    b.notes.append(f"Pair 11 raises the up leakage at bins {centre - 1} to {centre + 14}.")
    for _ in range(2):
        b.scene_pair(scene)

    # Restore both directions, the down one during its own sweep
    b.scene_sweep(scene, 0)
    down_packets = {5: [packet(2, (1 << 24) | 19)]}
    for offset in range(21):
        down_packets[6 + offset] = [packet(3, int(leakage[1][19 + offset]))]
    b.scene_sweep(scene, 1, packets=down_packets)
    b.load_leakage(0, leakage[0], start=centre - 1)
    for _ in range(2):
        b.scene_pair(scene)
    b.counter_readbacks([tm.PACKET_ERRORS])
    b.close()
    return b


def case_framing():
    b = Builder("framing", 404)
    b.write(tm.CFAR_SCALE, SCALE)
    scene = Scene(b.rng, surfaces=[level_surface(256.0)])
    b.scene_pair(scene)
    b.scene_pair(scene, spare={0, 17, 200, 511})

    # Sweeps of 511 and 513 bins
    b.scene_sweep(scene, 0, length=511, last_index=510)
    b.scene_pair(scene)
    b.scene_sweep(scene, 0, length=513, last_index=512)
    b.scene_pair(scene)

    # First without last, then bins outside a sweep
    b.scene_sweep(scene, 0, length=300, last_index=None)
    b.scene_pair(scene)
    b.scene_sweep(scene, 0, length=5, first=False, last_index=None)
    b.idle(20)

    # Direction change inside a sweep
    b.scene_sweep(scene, 0, length=200, last_index=None)
    b.scene_sweep(scene, 1, length=4, first=False, last_index=None)
    b.scene_pair(scene)

    # Extra sweep
    b.scene_sweep(scene, 0)
    b.scene_sweep(scene, 0)
    b.scene_sweep(scene, 1)

    # First of the other direction while a sweep is open, then a pair in down-up order
    b.scene_sweep(scene, 0, length=100, last_index=None)
    b.scene_sweep(scene, 1)
    b.scene_sweep(scene, 0)

    # A short down sweep after a complete up sweep restarts the pair
    b.scene_sweep(scene, 0)
    b.scene_sweep(scene, 1, length=400, last_index=399)
    b.scene_pair(scene)

    # Standby entry and exit in mid-sweep
    b.scene_sweep(scene, 0, packets={250: [packet(5, 1)]})
    b.idle(100)
    b.scene_sweep(scene, 1, packets={300: [packet(5, 0)]})
    b.scene_sweep(scene, 0, length=40, first=False, last_index=None)
    b.scene_pair(scene)
    b.scene_pair(scene)
    b.counter_readbacks([tm.SWEEP_ERRORS, tm.STRAY_BINS, tm.EXTRA_SWEEPS, tm.PACKET_ERRORS])
    b.close()
    return b


def comb(rng, cells, floor=NOISE):
    """Quiet floor with a high cell at each given index and low cells between."""
    powers = rng.gamma(400, floor / 400, 512)
    cells = sorted(cells)
    for index in range(cells[0] - 1, cells[-1] + 2):
        powers[index] = rng.uniform(0.3, 1.0) * floor
    for index in cells:
        powers[index] = rng.uniform(11.0, 14.0) * floor
    return powers


# Set the threshold to 1.5 times the mean, low enough for combs two bins apart
DENSE_SCALE = SCALE * 3 // 4


def case_dense():
    b = Builder("dense", 505)
    b.write(tm.CFAR_SCALE, DENSE_SCALE)

    # Let the return decay without a plateau, because the plateau's abrupt end
    # crosses the lower threshold and would add a second edge
    surface = level_surface(200.0, plateau=0.0)
    scene = Scene(b.rng, shape=400, surfaces=[surface])
    b.idle(8)
    b.scene_pair(scene)
    b.scene_pair(scene)

    # Exactly 64 edges per direction, two bins apart, in the last quarter
    b.scene_sweep(scene, 0, powers=np.rint(comb(b.rng, range(366, 493, 2))))
    b.scene_sweep(scene, 1, powers=np.rint(comb(b.rng, range(367, 494, 2))))
    dense = b.model.pairs[-1]
    b.notes.append(f"Pair {dense['seq']} has {dense['edges'][0]} up and {dense['edges'][1]} down "
                   f"edges and completes at edge {dense['E']}.")

    # Read every detection of that pair back
    b.finish_pairs()
    page = dense["seq"] & 1
    b.readbacks([(1, (page << 7) | (d << 6) | index)
                 for d in (0, 1) for index in range(len(dense["kept"][d]))])
    b.idle(32)

    # Combs beyond the list, the surface's up edge dropped
    slope = b.model.slope_at(b.cycle)
    up = scene.spectrum(b.cycle, 0, slope, b.model.gain_at(b.cycle))
    up[20:182] = np.rint(comb(b.rng, range(20, 182, 2)))[20:182]
    b.scene_sweep(scene, 0, powers=up)
    down = scene.spectrum(b.cycle, 1, b.model.slope_at(b.cycle), b.model.gain_at(b.cycle))
    down[300:496] = np.rint(comb(b.rng, range(301, 494, 2)))[300:496]
    b.scene_sweep(scene, 1, powers=down)
    crowded = b.model.pairs[-1]
    b.notes.append(f"Pair {crowded['seq']} has {crowded['edges'][0]} up and {crowded['edges'][1]} down "
                   f"edges, {crowded['drops']} dropped.")

    # The surface with 63 and 64 comb edges: 64 up, 65 down
    U = crowded["U"]
    up = scene.spectrum(b.cycle, 0, b.model.slope_at(b.cycle), b.model.gain_at(b.cycle))
    up[366:496] = np.rint(comb(b.rng, range(368, 493, 2)))[366:496]
    b.scene_sweep(scene, 0, powers=up)
    down = scene.spectrum(b.cycle, 1, b.model.slope_at(b.cycle), b.model.gain_at(b.cycle))
    down[365:496] = np.rint(comb(b.rng, range(367, 494, 2)))[365:496]
    packets = {}
    index = 0
    for number in range(3):
        while not b.readback_safe(b.cycle + index) or b.cycle + index <= U + tm.ORDER_AFTER + 8:
            index += 1
        packets[index] = [readback_request(1, (((crowded["seq"] & 1) << 7) | (d << 6) | (number * 20 + k)))
                          for d, k in ((0, 0), (0, 1), (1, 0), (1, 1))]
        if index > 500:
            raise RuntimeError("dense: read-backs do not fit the sweep")
        index += 80
    b.scene_sweep(scene, 1, powers=down, packets=packets)
    edge = b.model.pairs[-1]
    b.notes.append(f"Pair {edge['seq']} has {edge['edges'][0]} up and {edge['edges'][1]} down "
                   f"edges, {edge['drops']} dropped.")
    b.scene_pair(scene)
    b.scene_pair(scene)
    b.counter_readbacks([tm.DET_DROPS])
    b.close()
    return b


SURFACE_BINS = [420.0, 380.0, 340.0, 300.0, 260.0, 220.0, 180.0, 140.0, 100.0]
NEVER = 1 << 40


def spike_clear(number, position):
    """Keep a noise spike off the near surface and out of the coasting tracks' gates."""
    if number > 17 and 192 <= position <= 232:
        return False
    return all(abs(position - 1 - centre) > 4 for centre in SURFACE_BINS[2:])


def case_surfaces():
    b = Builder("surfaces", 606)
    b.write(tm.CFAR_SCALE, SCALE)
    surfaces = [level_surface(position, 1.2e6, start=NEVER) for position in SURFACE_BINS]
    near = level_surface(200.0, 1.2e6, start=NEVER)
    scene = Scene(b.rng, surfaces=surfaces + [near])
    for number in range(24):

        # Eight surfaces, nearest last, then a ninth nearer one
        if number < 8:
            surfaces[number].start = b.cycle
        if number == 11:
            surfaces[8].start = b.cycle

        # All but the two farthest vanish, their tracks coast and fill the table
        if number == 14:
            b.write(tm.MN, 0xF83)
            for surface in surfaces[2:]:
                surface.stop = b.cycle
        if number == 17:
            near.start = b.cycle

        # One single-cell noise edge per pair, nearer than the lead
        spikes = ((), ())
        if number >= 14:
            if number == 17:
                low, high = 260, 330
            elif number < 20:
                low, high = 25, 330
            else:
                low, high = 25, 150
            position = int(b.rng.integers(low, high + 1))
            while not spike_clear(number, position):
                position = int(b.rng.integers(low, high + 1))
            slope = b.model.slope_at(b.cycle)
            position = int(round(position * slope / tm.SLOPE_RESET))
            spike = ((position, 5.0),)
            spikes = (spike, ()) if b.rng.integers(0, 2) == 0 else ((), spike)
        b.scene_pair(scene, spikes=spikes)
    for rule, text in ((1, "in a free slot"), (2, "in place of a track beyond the lead"),
                       (3, "in place of a track without a hit")):
        seqs = [r["seq"] for r in b.model.pairs if r["result"]["rule"] == rule]
        b.notes.append(f"Pairs {', '.join(map(str, seqs))} start a track {text}.")
    b.close()
    return b


def case_search():
    b = Builder("search", 707)
    b.write(tm.CFAR_SCALE, SCALE)
    ground = level_surface(256.0, 1.2e6)
    scene = Scene(b.rng, surfaces=[ground])
    for _ in range(5):
        b.scene_pair(scene)
    ground.range_units *= 2.8
    b.notes.append(f"The surface moves to range {ground.range_units:.0f} at cycle {b.cycle}.")
    cliff = len(b.model.pairs)

    # Run until the surface has led for four pairs after the cliff
    led = 0
    while led < 4 and len(b.model.pairs) < cliff + 40:
        b.scene_pair(scene)
        record = b.model.pairs[-1]
        if record["seq"] > cliff + 2 and record["result"]["lead"] is not None:
            led += 1
    for record in b.model.pairs:
        if record["search"]:
            b.notes.append(f"Pair {record['seq']} steps the slope word to "
                           f"{record['slope_after']:#08x} at edge {record['U']}.")
    reacquired = next(r for r in b.model.pairs[cliff + 3:]
                      if r["result"]["started"] is not None and r["edges"] == [1, 1])
    b.notes.append(f"Pair {reacquired['seq']} starts the track on the surface again.")
    b.counter_readbacks([tm.SWEEP_ERRORS])
    b.close()
    return b


GAPS_RATE = -0.6


def case_gaps():
    b = Builder("gaps", 808)
    b.write(tm.CFAR_SCALE, SCALE)
    b.write(tm.GATE, 0x0C00)
    b.idle(8)
    surface = level_surface(280.0, 1.2e6, rate=GAPS_RATE, doppler=0.25)
    scene = Scene(b.rng, surfaces=[surface])
    for number in range(15):
        if number == 8:
            b.scene_sweep(scene, 0)
            b.idle(512)
            b.scene_sweep(scene, 1, length=300, last_index=299)
            b.idle(512)
        b.scene_sweep(scene, 0)
        b.idle(512)
        b.scene_sweep(scene, 1)
        b.idle(512)
    lead = b.model.pairs[-1]["result"]["lead"]
    rates = [r["tracks"][lead].V for r in b.model.pairs[-6:]]
    b.notes.append(f"The true rate is {GAPS_RATE * 1024:.1f} range units per 1,024 cycles. "
                   f"The lead track ends at {rates[-1]}, with {', '.join(map(str, rates))} "
                   f"over the last six pairs (mean {sum(rates) / len(rates):.1f}).")
    b.counter_readbacks([tm.SWEEP_ERRORS])
    b.close()
    return b


def case_idle():
    b = Builder("idle", 909)
    b.write(tm.CFAR_SCALE, SCALE)
    scene = Scene(b.rng, surfaces=[level_surface(256.0)])
    for _ in range(3):
        b.scene_pair(scene)
    b.standby(True)
    b.finish_pairs()

    # Accesses that open the gates during standby
    last = b.model.pairs[-1]
    b.readbacks([(1, ((last["seq"] & 1) << 7) | 0), (2, (0 << 5) | (last["seq"] & 31)),
                 (0, tm.SWEEPS), (0, tm.STRAY_BINS)])
    b.load_leakage(0, np.zeros(512))
    b.idle(64)
    quiet = b.cycle
    b.idle(20480)
    b.notes.append(f"The stream is idle in standby from cycle {quiet} to {b.cycle - 1}.")
    b.standby(False)
    b.idle(16)
    b.scene_pair(scene)
    b.close()
    return b


TIE_FLOOR = 4096


def spike_spectrum(cells):
    """Flat floor with single high cells, each a leading edge at its own cell."""
    powers = np.full(512, TIE_FLOOR, dtype=np.int64)
    for cell, level in cells:
        powers[cell] = level
    return powers


def case_ties():
    b = Builder("ties", 1010)
    b.write(tm.CFAR_SCALE, SCALE)

    # Keep the rate at zero, so that each prediction is the last range
    b.write(tm.FILTER, 0x0080)

    # Widen the gate, validate on the second hit and stop the search
    gate = 0xFFFF
    b.write(tm.GATE, gate)
    b.write(tm.MN, 0x241)
    b.write(tm.SEARCH, 0x04)

    # Clamp the slope word to the floor, where bins from 342 on convert to 0xFFFFFF
    b.write(tm.SLOPE_MIN, tm.SLOPE_FLOOR)
    b.write(tm.SLOPE_MAX, tm.SLOPE_FLOOR)
    b.idle(8)

    # Start track 0 and let its first loop step set the slope word
    near = spike_spectrum([(480, 0x100000)])
    for _ in range(2):
        b.sweep(0, near)
        b.sweep(1, near)
    b.idle_until(b.model.pairs[-1]["U"] + 8)

    # Start track 1 at the saturated range while track 0 coasts
    quiet = spike_spectrum([])
    far = spike_spectrum([(360, 0x300000)])
    inside = spike_spectrum([(341, 3 * TIE_FLOOR)])
    b.sweep(0, quiet)
    b.sweep(1, far)

    # Give it a positive Doppler term, so that its down prediction lies beyond 0xFFFFFF
    b.sweep(0, inside)
    b.sweep(1, far)

    # Tie two saturated down detections of different amplitude in its gate
    pair = spike_spectrum([(360, 0x200000), (420, 0x600000)])
    for _ in range(2):
        b.sweep(0, quiet)
        b.sweep(1, pair)

    # Turn the Doppler term negative and tie two saturated up detections
    b.sweep(0, far)
    b.sweep(1, inside)
    for _ in range(2):
        b.sweep(0, pair)
        b.sweep(1, quiet)

    # Check that each tie lies in the gate beyond 0xFFFFFF and keeps the earlier detection
    for direction, name in ((1, "down"), (0, "up")):
        seqs = []
        for record in b.model.pairs:
            words = record["kept"][direction]
            ranges = [tm.detection_range(tm.detection_fields(word)[0], KBAND, record["result"]["recip"])
                      for word in words]
            if ranges.count(tm.MASK24) < 2:
                continue
            track = record["before"][1]
            centre = tm.predict(track, record["dt"]) + (track.D if direction else -track.D)
            if not 0 < centre - tm.MASK24 <= gate:
                raise RuntimeError(f"ties: pair {record['seq']} predicts track 1 at {centre}")
            if record["tracks"][1].A != tm.detection_fields(words[0])[2]:
                raise RuntimeError(f"ties: pair {record['seq']} keeps the later detection")
            seqs.append(record["seq"])
        if len(seqs) != 2:
            raise RuntimeError(f"ties: {len(seqs)} pairs tie in the {name} direction")
        b.notes.append(f"Pairs {seqs[0]} and {seqs[1]} tie two {name} detections at range "
                       f"0xFFFFFF in the gate of track 1, whose {name} prediction lies beyond it.")
    b.close()
    return b


VALIDATION_CELL = 300


def decision_states(record, mn):
    """Track states of a pair processed again with another MN value."""
    settings = dict(record["settings"])
    settings[tm.MN] = mn
    tracks = [track.copy() for track in record["before"]]
    tm.tracker_pair(tracks, record["kept"], record["slope_tag"], record["band"],
                    record["dt"], settings)
    return [track.state for track in tracks]


def case_validation():
    b = Builder("validation", 1111)
    b.write(tm.CFAR_SCALE, SCALE)

    # Hold the slope and the rate, so that every spike converts to one range
    b.write(tm.FILTER, 0x0080)
    b.write(tm.SLOPE_KI, 0x0000)
    b.write(tm.GATE, 0x4000)
    b.write(tm.SEARCH, 0x04)
    b.idle(8)

    spike = spike_spectrum([(VALIDATION_CELL, 0x100000)])
    quiet = spike_spectrum([])
    late = []

    # Acquire with hits 1011 at M 3 of N 4, then narrow N to 2 at E + 1
    for powers in (spike, quiet, spike, spike):
        b.sweep(0, powers)
        b.sweep(1, powers)
    late.append((b.model.pairs[-1], 0x223))
    b.sweep(0, spike, packets={0: [write_word(tm.MN, 0x223)]})
    b.sweep(1, spike)

    # Let the track coast out and widen N to 8
    for _ in range(3):
        b.sweep(0, quiet)
        b.sweep(1, quiet)
    b.write(tm.MN, 0x283)

    # Acquire with hits 11 at M 3 of N 8, then lower M to 2 before the update edge
    for _ in range(2):
        b.sweep(0, spike)
        b.sweep(1, spike)
    late.append((b.model.pairs[-1], 0x282))
    b.sweep(0, spike)
    b.sweep(1, spike, packets={87: [write_word(tm.MN, 0x282)]})
    b.sweep(0, spike)
    b.sweep(1, spike)

    # Check that each write comes after E and before U, and would flip the decision
    for record, mn in late:
        written = next(cycle for cycle, value in enumerate(b.lines)
                       if cycle > record["E"] and value == (1 << 32) | write_word(tm.MN, mn))
        if not record["E"] < written < record["U"]:
            raise RuntimeError(f"validation: MN write at {written} outside pair {record['seq']}")
        held = [track.state for track in record["tracks"]]
        if decision_states(record, mn) == held:
            raise RuntimeError(f"validation: MN {mn:#05x} does not change pair {record['seq']}")
        names = ("free", "acquiring", "valid", "coasting")
        b.notes.append(
            f"Pair {record['seq']} completes at edge {record['E']} and MN {mn:#05x} is written "
            f"at edge {written}. Track 0 ends that pair {names[held[0]]} with the held MN, "
            f"and would end it {names[decision_states(record, mn)[0]]} with the new one.")
    b.close()
    return b


# Pairs of the long-average case: sweeps per direction as log2, and pairs
LONG_PHASES = ((4, 10), (5, 10))
LONG_KBAND = 2
LONG_COUNTS_PER_EDGE = 3

# The rate update rounds down, so a track can hold a rate up to 2 units below
# the true one with no further update (4.7% at SWEEPS 5); allow that and no more
LONG_RATE_TOLERANCE = 0.05


def case_long_average():
    b = Builder("long_average", 1212, band=1)
    b.write(tm.CFAR_SCALE, SCALE)

    # Hold the slope word at its reset value and stop the search
    b.write(tm.SLOPE_KI, 0x0000)
    b.write(tm.SEARCH, 0x00)
    b.write(tm.GATE, 0x3000)

    # Move the surface one bin per pair, 2,048 range units at the reset slope word
    step = range_of_bin(1.0, kband=LONG_KBAND)
    surface = Surface(range_of_bin(200.0, kband=LONG_KBAND), 1.3e6)
    scene = Scene(b.rng, surfaces=[surface], kband=LONG_KBAND)
    for sweeps, pairs in LONG_PHASES:
        b.write(tm.SWEEPS, sweeps)
        pair_edges = 2 * 512 << sweeps
        surface.range_units = surface.range_at(b.cycle)
        surface.reference = b.cycle
        surface.rate = step / pair_edges
        for _ in range(pairs):
            for _ in range(1 << sweeps):
                b.scene_pair(scene)

        # Check the lead's rate at the end of the phase against the surface
        record = b.model.pairs[-1]
        lead = record["result"]["lead"]
        if lead is None:
            raise RuntimeError(f"long_average: no lead track at the end of SWEEPS {sweeps}")
        rate = record["tracks"][lead].V
        true_rate = step * 2048 / (pair_edges * LONG_COUNTS_PER_EDGE)
        interval = pair_edges * LONG_COUNTS_PER_EDGE
        if abs(rate - true_rate) > LONG_RATE_TOLERANCE * true_rate:
            raise RuntimeError(f"long_average: lead rate {rate} at the end of SWEEPS {sweeps},"
                               f" the surface moves at {true_rate:.1f}")
        rates = [r["tracks"][lead].V for r in b.model.pairs[-4:]]
        b.notes.append(f"At SWEEPS {sweeps} a pair lasts {interval:,} interval counts and the "
                       f"true rate is {true_rate:.1f}. The lead track ends pair {record['seq']} "
                       f"at {rate}, with {', '.join(map(str, rates))} over the last four pairs.")
    b.close()
    return b


CASES = {
    "workload": case_workload,
    "config": case_config,
    "leakage": case_leakage,
    "framing": case_framing,
    "dense": case_dense,
    "surfaces": case_surfaces,
    "search": case_search,
    "gaps": case_gaps,
    "idle": case_idle,
    "ties": case_ties,
    "validation": case_validation,
    "long_average": case_long_average,
}


DESCRIPTIONS = {
    "workload": "Leakage load of both directions, then 30 back-to-back pairs at one sweep "
                "per direction with a bin in every cycle: one level surface and a weaker "
                "farther return. The lead track stays valid and its rate stays near zero "
                "while the slope loop converges (DR-4).",
    "config": "Error packets, read-back of every register and counter at reset, after "
              "all-ones writes and after operating values, unmapped addresses and spaces. "
              "Pairs at one sweep back to back and at four sweeps (DR-1), packets between "
              "bins, a SWEEPS change during a pair (DR-5), writes at E - 1 and E + 1, pairs "
              "whose first bin is at the previous update edge and one edge later, and "
              "read-back of written list and history entries.",
    "leakage": "A strong leakage spectrum with a near spur that holds the track until "
               "both directions are loaded (one load wraps the address), then loads "
               "between the bins of a sweep that raise the leakage under the surface and "
               "change the other direction, and a restore during a down sweep.",
    "framing": "Sweeps of 511 and 513 bins, a first without a last, stray bins, a "
               "direction change inside a sweep, an extra sweep, a first of the other "
               "direction inside a sweep, a short sweep after a complete one, standby "
               "entry and exit in mid-sweep, spare bit 27 set on bins (DR-10); the four "
               "framing counters are read back at the end.",
    "dense": f"CFAR_SCALE {DENSE_SCALE:#05x}. A pair with exactly 64 edges per direction "
             "two bins apart in bins 366 to 493, every detection read back (DR-2, DR-3); "
             "a pair with combs beyond the list; a pair with 64 and 65 edges; DET_DROPS "
             "read back.",
    "surfaces": "Nine surfaces appear, nearest last; the ninth starts a track while eight "
                "are in use (DR-12). Then seven surfaces vanish with a coasting limit of "
                "15, one single-cell noise edge per pair keeps the table full, and a real "
                "nearer surface is acquired and becomes the lead.",
    "search": "The surface moves beyond the spectrum, the tracks coast and are freed, and "
              "the slope search steps twice until the surface is acquired again; "
              "SWEEP_ERRORS is read back.",
    "gaps": "A constant closing rate with 512 idle cycles after every sweep and a short "
            "down sweep in the middle (DR-6); SWEEP_ERRORS is read back.",
    "idle": "Three pairs, standby entry, read-backs and a leakage load in standby, at "
            "least 20,480 idle cycles, standby exit and one pair.",
    "ties": "Spikes on a flat floor with the slope word held at its floor, so that far "
            "bins convert to the saturated range 0xFFFFFF. A track beyond that range "
            "sees two equal, saturated detections of different amplitude in one "
            "direction, and must keep the earlier one; then the same in the other "
            "direction.",
    "validation": "Spikes on a flat floor with the slope and rate held. A track is acquired "
                  "at M 3 of N 4, and MN is written after its pair's completion edge with "
                  "N 2, which must apply only to the next pair. Then a track is acquired at "
                  "M 3 of N 8, and M is lowered to 2 between its pair's completion and "
                  "update edges.",
    "long_average": "Approach band from reset, with the slope word held at 0x100000, the "
                    "search off and GATE 0x3000. One strong surface moves away by one bin per "
                    "pair at a constant rate, first in pairs of 16 sweeps per direction and then "
                    "in pairs of 32, whose interval of 98,304 counts is above 65,535. The lead "
                    "track's rate must end each part within 5% of the surface's.",
}


def readme(results):
    lines = [
        "These files are generated by model/gen_cases.py with the reference model "
        "model/trk_model.py. Do not edit them; change the generator and run it again.",
        "",
        "Test cases",
        "==========",
        "",
        "Each case has three files. NAME.stim.hex holds one line per ``clk_core`` edge "
        "of the stimulus, 9 hex digits with ``fft_valid`` in bit 32 and ``fft_data`` "
        "in bits 31:0, and ends with the line 1FFFFFFFF. NAME.reports.hex gives the "
        "number of 64-bit report words in its first line and then the words in FIFO "
        "order. NAME.updates.hex gives the number of updates and then one line per "
        "update, with the edge at which ``slope_word`` and ``gain_word`` change in bits "
        "63:32 (counted from the first stimulus line), ``slope_word`` in 31:8 and "
        f"``gain_word`` in 7:0. Every case except long_average runs in cruise, and every "
        f"case runs with ``CFAR_REF`` {tm.CFAR_REF}, "
        "assumes a host that is always ready, and ends after the last report has been "
        "written. Before its first pair, every case except dense writes ``CFAR_SCALE`` "
        f"{SCALE:#05x}, which puts the threshold at twice the mean of both windows.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - lines",
        "     - pairs",
        "     - report words",
        "     - updates",
        "     - content",
    ]
    for name, (builder, reports, updates) in results.items():
        text = DESCRIPTIONS[name]
        for note in builder.notes:
            text += " " + note
        lines += [
            f"   * - {name}",
            f"     - {len(builder.lines) + 1}",
            f"     - {len(builder.model.pairs)}",
            f"     - {len(reports)}",
            f"     - {len(updates)}",
            f"     - {text}",
        ]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the test cases.")
    parser.add_argument("names", nargs="*", help="cases to generate (default all)")
    parser.add_argument("--output", default=CASE_DIR)
    args = parser.parse_args(argv)
    names = args.names or list(CASES)
    os.makedirs(args.output, exist_ok=True)
    os.makedirs(LOG_DIR, exist_ok=True)
    results = {}
    for name in names:
        print(f"{name}: generating")
        builder = CASES[name]()
        reports, updates = builder.write_files(args.output)

        # Check the files against a fresh run of the model
        stream = tm.read_stimulus(os.path.join(args.output, name + ".stim.hex"))
        again, again_updates, _ = tm.run(stream, band=builder.band, cfar_ref=tm.CFAR_REF)
        if again != reports or again_updates != updates:
            raise SystemExit(f"{name}: model rerun disagrees")
        with open(os.path.join(LOG_DIR, name + ".log"), "w") as handle:
            handle.write(pair_log(builder.model))
            for note in builder.notes:
                handle.write(note + "\n")
        results[name] = (builder, reports, updates)
        print(f"{name}: {len(builder.lines) + 1} lines, {len(builder.model.pairs)} pairs,"
              f" {len(reports)} report words, {len(updates)} updates")
        for note in builder.notes:
            print(f"    {note}")
    if set(names) == set(CASES):
        with open(os.path.join(args.output, "README.rst"), "w") as handle:
            handle.write(readme(results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
