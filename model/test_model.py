# Reference model self-test

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trk_model as tm  # noqa: E402


# Flat floor of 100 with x[199] = 150 and x[200] = 1000, REF 8, scale 512.
# T(200) = 512 * (8 * 100 + 8 * 100) >> 12 = 200, so cell 200 is above.
# T(199) = 200 as well and x[199] = 150, so cell 199 is not.
# a = 200 - 150 = 50, b = 1000 - 200 = 800, frac = 3200 // 850 = 3,
# pos = 199 * 64 + 3 = 12739, amp = 1000 >> 8 = 3.
# Down direction: word = 3 << 16 | 1 << 15 | 12739 = 0x3B1C3.
def edge_spectrum():
    x = [100] * 512
    x[199] = 150
    x[200] = 1000
    return x


def test_cfar_threshold():
    t = tm.thresholds(edge_spectrum(), 512, ref=8)
    assert t[199] == 200
    assert t[200] == 200
    # Cell 203 holds both raised cells in its lagging window: 512 * 2550 >> 12
    assert t[203] == 318


def test_cfar_edge_and_interpolation():
    words = tm.cfar_detect(edge_spectrum(), 1, 512, ref=8)
    assert words == [0x3B1C3]
    pos, direction, amp = tm.detection_fields(words[0])
    assert (pos, direction, amp) == (12739, 1, 3)


def test_detection_range():
    # Slope 0x100000 in cruise: recip = 4096, r = 12739 * 3 * 4096 >> 8 = 611472
    recip, kband, rdt = tm.pair_constants(0x100000, 0, 2048)
    assert (recip, kband, rdt) == (4096, 3, 65536)
    assert tm.detection_range(12739, kband, recip) == 611472


def test_alpha_beta_both_directions():
    # R 500000, V 100, D 10, dt 2048: P = 500000 + (100 * 2048 >> 11) = 500100.
    # z = (500300 + 500500) >> 1 = 500400, D = 200 >> 1 = 100, e = 300.
    # R = 500100 + (128 * 300 >> 8) = 500250.
    # V = 100 + (64 * 300 * 65536 >> 24) = 100 + 75 = 175.
    track = tm.Track()
    track.state = tm.VALID
    track.R, track.V, track.D, track.h = 500000, 100, 10, 0b0111
    P = tm.predict(track, 2048)
    assert P == 500100
    hit = tm.filter_update(track, P, (500300, 4000), (500500, 4200), 0x80, 0x40, 65536)
    assert hit == 1
    assert (track.R, track.V, track.D, track.A, track.h) == (500250, 175, 100, 4200, 0b1111)


def test_alpha_beta_down_only_rounds_down():
    # R 500000, V -100, D 50, dt 4096: P = 500000 - 200 = 499800.
    # z = 499700 - 50 = 499650, e = -150, R = 499800 + (-19200 >> 8) = 499725.
    # rdt = 2^27 / 4096 = 32768, 64 * -150 * 32768 >> 24 = floor(-18.75) = -19.
    track = tm.Track()
    track.state = tm.VALID
    track.R, track.V, track.D, track.A = 500000, -100, 50, 7
    P = tm.predict(track, 4096)
    assert P == 499800
    _, _, rdt = tm.pair_constants(0x100000, 0, 4096)
    assert rdt == 32768
    tm.filter_update(track, P, None, (499700, 3000), 0x80, 0x40, rdt)
    assert (track.R, track.V, track.D, track.A) == (499725, -119, 50, 3000)


def test_slope_step_limit():
    # e = 0x4000 - 0x3000 = 4096, delta = 256 * 4096 >> 8 = 4096,
    # limit = 0x100000 >> 9 = 2048, slope = 0x100800.
    slope, e = tm.slope_step(0x100000, 0x4000, 0x3000, None, 0x100, 0, 0x040000, 0x400000)
    assert (slope, e) == (0x100800, 4096)


def test_slope_step_small_and_search():
    # e = -16, delta = (256 * -16 + 128 * 0) >> 8 = -16, slope = 0x0FFFF0.
    slope, e = tm.slope_step(0x100000, 0x4000, 0x4010, None, 0x100, 0x80, 0x040000, 0x400000)
    assert (slope, e) == (0x0FFFF0, -16)
    # A second step with the same lead: (256 * -32 + 128 * -16) >> 8 = -40.
    slope, e = tm.slope_step(0x100000, 0x4000, 0x4020, -16, 0x100, 0x80, 0x040000, 0x400000)
    assert slope == 0x100000 - 40
    # Search: 0x100000 - 0x40000 = 0xC0000; 0x50000 - 0x14000 = 0x3C000 is under
    # SLOPE_MIN, so the word wraps to SLOPE_MAX.
    assert tm.search_step(0x100000, 0x040000, 0x400000) == 0x0C0000
    assert tm.search_step(0x050000, 0x040000, 0x400000) == 0x400000


def test_gain_step():
    # eg = 0x1000 - 0x1400 = -1024, 16 * -1024 >> 16 = floor(-0.25) = -1.
    assert tm.gain_step(0x80, 0x1000, 0x1400, 0xFF0010) == 0x7F
    # eg = 0x1000 - 0x0000, 0xFF * 4096 >> 16 = 15, limited to max 0x85.
    assert tm.gain_step(0x80, 0x1000, 0, 0x8520FF) == 0x85


def test_report_layout():
    # Word 0: 0x99 start, type 1, length 9; seq 0x1234; band 1 with up count 64
    # gives 0xC0; down 5 and lead 6 give 0x0B and 0xB0 with valid and hit;
    # drops 0x0102.
    track = tm.Track()
    track.state, track.hit, track.n, track.h = tm.VALID, 1, 0, 0xFF
    track.R, track.V, track.A = 0x0ABCDE, -2, 0x1234
    tracks = [track] + [tm.Track() for _ in range(7)]
    words = tm.pair_report_words(0x1234, 1, 64, 5, 6, 1, 0x0102,
                                 0x0FF800, 0x7F, 0x100000, tracks)
    assert len(words) == 10
    assert words[0] == 0x991234C00BB00102
    assert words[1] == 0x000FF8007F100000
    assert words[2] == 0x50FF0ABCDEFFFE12
    assert words[3:] == [0] * 7
    assert tm.readback_word(1, 0x0C5, 0x3B1C3) == 0xA010C5000003B1C3


def flat_sweep(direction, power=4096, edge=None):
    words = []
    for index in range(512):
        value = power
        if index == edge:
            value = power * 50
        words.append(value | (direction << 24) | (int(index == 0) << 25)
                     | (int(index == 511) << 26))
    return words


def test_pair_timing_and_framing():
    stream = []
    cycle = 0
    for word in flat_sweep(0, edge=250) + flat_sweep(1, edge=250):
        stream.append((cycle, word))
        cycle += 1

    # A sweep of 511 bins is discarded and counted
    for word in flat_sweep(0)[:510] + [flat_sweep(0)[510] | (1 << 26)]:
        stream.append((cycle, word))
        cycle += 1
    cycle += 2000
    stream.append((cycle, (4 << 28) | (0 << 24) | 16))
    reports, updates, model = tm.run(stream)
    assert updates[0][0] == 1023 + 760
    assert len(reports) == 11
    assert reports[0] >> 56 == 0x99
    assert reports[10] & 0xFFFFFFFF == 1
    assert model.pairs[0]["edges"] == [1, 1]


def test_settings_taken_at_completion():
    # Pair 0 completes at edge 1023. MN written at 1024 applies to pair 1 only.
    stream = []
    cycle = 0
    for word in flat_sweep(0, edge=250) + flat_sweep(1, edge=250):
        stream.append((cycle, word))
        cycle += 1
    stream.append((cycle, (1 << 28) | (tm.MN << 24) | 0x223))
    cycle += 1
    for word in flat_sweep(0, edge=250) + flat_sweep(1, edge=250):
        stream.append((cycle, word))
        cycle += 1
    _, _, model = tm.run(stream)
    assert [record["E"] for record in model.pairs] == [1023, 2048]
    assert model.pairs[0]["settings"][tm.MN] == 0x243
    assert model.pairs[1]["settings"][tm.MN] == 0x223


def test_interval_saturation():
    # Approach counts 3 per edge. Pair 0 ends at edge 1023, pair 1 after 40,000
    # idle edges more (123,072 counts) and pair 2 after 400,000 more, which
    # would be 1,203,072 counts and saturates.
    stream = []
    cycle = 0
    for gap in (0, 40000, 400000):
        cycle += gap
        for word in flat_sweep(0, edge=250) + flat_sweep(1, edge=250):
            stream.append((cycle, word))
            cycle += 1
    _, _, model = tm.run(stream, band=1)
    assert [record["E"] for record in model.pairs] == [1023, 42047, 443071]
    assert [record["dt"] for record in model.pairs] == [3069, 123072, 1048575]


def test_unwritten_entry_is_refused():
    model = tm.TrkModel()
    try:
        model.feed(0, (4 << 28) | (1 << 24) | 0x05)
    except tm.ModelError:
        return
    raise AssertionError("read-back of an unwritten list entry was accepted")


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {error!r}")
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
