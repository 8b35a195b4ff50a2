# ============================================================================
# test_model.py  Reference model checks on hand-computed cases
# ============================================================================

import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import cycles  # noqa: E402
from model import generate  # noqa: E402
from model import pipestone_model as pm  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
IDENTITY = (16, 0, 0, 0, 16, 0, 0, 0, 16)


def raises(error, function, *arguments, **keywords):
    """True if the call raises error. Kept local so that the file also runs without pytest."""
    try:
        function(*arguments, **keywords)
    except error:
        return True
    return False


def random_frame(seed):
    return np.random.default_rng(seed).integers(0, 256, (256, 256), dtype=np.uint8)


def smooth_frames(shift_x, shift_y, seed=7):
    """Previous and current frames of one texture, the current moved by (shift_x, shift_y)."""
    generator = np.random.default_rng(seed)
    texture = generate.Texture.random(generator, 300, (-20.0, 120.0), (-20.0, 120.0))
    first = generate.sensor_frame(texture, generate.identity, 100, 256, 1, generator, noise=0.0)
    second = generate.sensor_frame(texture, generate.shift(-shift_x, -shift_y), 100, 256, 1,
                                   generator, noise=0.0)
    return pm.bin_frame(first, 1)[0], pm.bin_frame(second, 1)[0]


# ============================================================================
# Binning and frame store
# ============================================================================

def test_binning_sums_and_shift():
    raw = np.zeros((2, 512), dtype=np.int64)
    raw[0, 0:2] = (1023, 1023)
    raw[1, 0:2] = (1023, 1020)
    raw[0, 2:4] = (1, 2)
    raw[1, 2:4] = (3, 9)
    pixels, rows = pm.bin_frame(raw, 2)
    assert rows == 1
    assert pixels[0, 0] == 4089 >> 4 == 255
    assert pixels[0, 1] == 15 >> 4 == 0

    pixels, rows = pm.bin_frame(np.full((4, 1024), 1023), 4)
    assert rows == 1 and pixels[0, 0] == 255

    pixels, rows = pm.bin_frame(np.array([[1023, 3, 4, 1022] + [0] * 252]), 1)
    assert rows == 1 and list(pixels[0, :4]) == [255, 0, 1, 255]


def test_short_frame_keeps_old_rows():
    old = np.full((256, 256), 77, dtype=np.uint8)
    raw = np.full((9, 520), 400, dtype=np.int64)
    raw[:, 512:] = 1023
    pixels, rows = pm.bin_frame(raw, 2, old)
    assert rows == 4
    assert (pixels[:4] == 100).all()
    assert (pixels[4:] == 77).all()


def test_short_line_is_refused():
    assert raises(pm.ModelError, pm.bin_frame, np.zeros((4, 500), dtype=np.int64), 2)


def test_store_location():
    assert pm.store_location(0, 0) == (0, 0, 0)
    assert pm.store_location(0, 8) == (1, 0, 0)
    assert pm.store_location(1, 8) == (3, 0, 0)
    assert pm.store_location(2, 16) == (0, 17, 0)
    assert pm.store_location(3, 29) == (3, 17, 5)
    assert pm.store_location(255, 255) == (3, 2047, 7)


def test_neighbourhood_is_one_read_per_bank():
    for row in range(255):
        for word in range(31):
            reads = {pm.store_location(row + a, 8 * (word + b))[:2] for a in (0, 1) for b in (0, 1)}
            assert {bank for bank, _ in reads} == {0, 1, 2, 3}


def test_store_packing_round_trip():
    pixels = random_frame(3)
    banks = pm.pack_store(pixels)
    assert int(banks[1, 0]) == int.from_bytes(bytes(pixels[0, 8:16]), "little")
    assert (pm.unpack_store(banks) == pixels).all()


# ============================================================================
# Site grid and statuses before the warp
# ============================================================================

def test_site_corner_has_no_wrap():
    config = pm.Config(x0=255, y0=200, step_x=255, step_y=9)
    assert pm.site_corner(config, 7) == (255 + 7 * 255, 200)
    assert pm.site_corner(config, 63) == (2040, 263)


def test_range_limits():
    config = pm.Config(x0=7, y0=233, step_x=1, step_y=1)
    assert pm.site_status_in(config, 0, 256) == pm.STATUS_RANGE
    assert pm.site_status_in(config, 1, 256) == 0
    assert pm.site_status_in(config, 8, 256) == pm.STATUS_RANGE

    config = pm.Config(x0=226, y0=8, step_x=1, step_y=1)
    assert pm.site_status_in(config, 7, 256) == 0
    config.x0 = 227
    assert pm.site_status_in(config, 7, 256) == pm.STATUS_RANGE


def test_rows_limit_and_precedence():
    config = pm.Config(x0=8, y0=17, step_x=1, step_y=1)
    assert pm.site_status_in(config, 0, 40) == 0
    assert pm.site_status_in(config, 8, 40) == pm.STATUS_ROWS

    config = pm.Config(x0=7, y0=233, step_x=1, step_y=1, enable=~1 & ((1 << 64) - 1))
    assert pm.site_status_in(config, 0, 40) == pm.STATUS_DISABLED
    assert pm.site_status_in(config, 1, 40) == pm.STATUS_ROWS
    assert pm.site_status_in(config, 1, 256) == 0
    assert pm.site_status_in(config, 9, 40) == pm.STATUS_RANGE


# ============================================================================
# Warp
# ============================================================================

def test_identity_reproduces_window():
    previous = random_frame(1)
    for homography in (IDENTITY, (65536, 0, 0, 0, 65536, 0, 0, 0, 65536)):
        warp = pm.warp_site(previous, 256, homography, 40, 100)
        assert warp.status == 0
        window = previous[100:116, 40:56].astype(np.int64)
        assert (warp.template == window).all()
        assert warp.st == int(window.sum())
        assert warp.sqt == int((window * window).sum())


def test_bilinear_half_pixel():
    previous = np.zeros((256, 256), dtype=np.uint8)
    previous[50, 30:32] = (10, 21)
    previous[51, 30:32] = (30, 40)
    assert pm.bilinear(previous, 30, 8, 50, 0) == (128 * 10 + 128 * 21 + 128) >> 8 == 16
    assert pm.bilinear(previous, 30, 8, 50, 8) == (64 * (10 + 21 + 30 + 40) + 128) >> 8 == 25
    expected = (15 * 10 + 225 * 21 + 1 * 30 + 15 * 40 + 128) >> 8
    assert pm.bilinear(previous, 30, 15, 50, 1) == expected

    # Half-pixel shift of the homography reaches the same sample
    warp = pm.warp_site(previous, 256, (16, 0, -14 * 16 + 8, 0, 16, 34 * 16 + 8, 0, 0, 16), 44, 8)
    assert warp.status == 0
    assert warp.template[8, 0] == 25


def test_denominator_and_frame_flags():
    previous = random_frame(2)
    flag = pm.warp_site(previous, 256, (16, 0, 0, 0, 16, 0, 0, 0, 0), 20, 20)
    assert flag.status == pm.STATUS_DENOMINATOR and flag.flagged == (0, 0)

    flag = pm.warp_site(previous, 256, (16, 0, 0, 0, 16, 0, -1, 0, 36), 20, 20)
    assert flag.status == pm.STATUS_FRAME and flag.flagged == (14, 0)

    # Raster order decides between a frame flag and a later denominator flag
    flag = pm.warp_site(previous, 256, (16, 0, 0, 0, 16, 0, -1, 0, 35), 20, 20)
    assert flag.status == pm.STATUS_FRAME and flag.flagged == (13, 0)
    flag = pm.warp_site(previous, 256, (16, 0, 0, 0, 16, 0, -1000, 0, 34500), 20, 20)
    assert flag.status == pm.STATUS_DENOMINATOR and flag.flagged == (15, 0)

    # qx = 4079 is the last sample inside, 4080 is frame
    inside = 4079 - 16 * (233 + 15)
    assert pm.warp_site(previous, 256, (16, 0, inside, 0, 16, 0, 0, 0, 16), 233, 20).status == 0
    flag = pm.warp_site(previous, 256, (16, 0, inside + 1, 0, 16, 0, 0, 0, 16), 233, 20)
    assert flag.status == pm.STATUS_FRAME and flag.flagged == (15, 0)

    flag = pm.warp_site(previous, 256, (16, 0, -16 * 20 - 1, 0, 16, 0, 0, 0, 16), 20, 20)
    assert flag.status == pm.STATUS_FRAME and flag.flagged == (0, 0)

    # 16 Nx / D = -0.5 is floored to qx = -1, so the sample is outside
    assert pm.warp_sample((32, 0, -321, 0, 32, 0, 0, 0, 32), 10, 20, 256)[0] == pm.STATUS_FRAME
    assert pm.warp_sample((32, 0, -320, 0, 32, 0, 0, 0, 32), 10, 20, 256) == (0, (0, 0, 20, 0))


def test_rows_flag_and_sample_precedence():
    previous = random_frame(4)
    assert pm.warp_site(previous, 37, IDENTITY, 20, 20).status == 0
    flag = pm.warp_site(previous, 36, IDENTITY, 20, 20)
    assert flag.status == pm.STATUS_ROWS and flag.flagged == (0, 15)

    # Frame wins over rows within one sample
    flag = pm.warp_site(previous, 10, (16, 0, -16 * 21, 0, 16, 0, 0, 0, 16), 20, 20)
    assert flag.status == pm.STATUS_FRAME and flag.flagged == (0, 0)


def test_template_words():
    template = np.arange(256, dtype=np.int64).reshape(16, 16)
    words = dict(pm.template_words(template, 1))
    assert len(words) == 128
    assert words[128 + 8 * 1 + 1] == template[1, 2] | (template[1, 3] << 8)


# ============================================================================
# Correlation and peak fit
# ============================================================================

def test_score_hand_values():
    # Template equal to the image, half 0 and half 2
    assert pm.ncc_score(512, 256, 512, 256, 65536) == 256
    assert pm.ncc_score(0, 256, 512, 256, 65536) == -256
    assert pm.ncc_score(0, 0, 0, 256, 65536) == 0
    assert pm.ncc_score(512, 256, 512, 256, 0) == 0

    # num = -300 gives n = -2 (floor), and den_i = 1008 gives dI = 3
    assert pm.ncc_score(sti=0, si=100, sii=43, st=3, den_t=1) == -1
    assert pm.ncc_score(sti=0, si=100, sii=43, st=-3, den_t=1) == 0
    assert pm.ncc_score(sti=0, si=100, sii=40, st=3, den_t=1) == 0


def test_known_shift_gives_peak_and_subpixel_sign():
    for shift_x, shift_y in ((3.25, -2.0), (-2.25, 1.0), (0.0, 2.375)):
        previous, current = smooth_frames(shift_x, shift_y)
        warp = pm.warp_site(previous, 256, IDENTITY, 40, 40)
        scores, den_t = pm.correlate_site(current, warp.template, warp.st, warp.sqt, 40, 40)
        peak = pm.peak_fit(scores, den_t, 0)
        assert peak.status == pm.STATUS_ACCEPTED
        assert pm.offset_of(peak.k) == (round(shift_x), round(shift_y))
        assert abs(peak.ex - 16 * shift_x) <= 3
        assert abs(peak.ey - 16 * shift_y) <= 3
        fraction_x = peak.ex - 16 * round(shift_x)
        assert (fraction_x > 0) == (shift_x - round(shift_x) > 0)


def test_identical_frames_peak_at_zero():
    previous = random_frame(5)
    warp = pm.warp_site(previous, 256, IDENTITY, 100, 100)
    scores, den_t = pm.correlate_site(previous, warp.template, warp.st, warp.sqt, 100, 100)
    peak = pm.peak_fit(scores, den_t, 65535)
    assert peak.k == 136 and peak.status == pm.STATUS_ACCEPTED
    assert peak.score == den_t >> 8


def test_subpixel_truncates_toward_zero():
    assert pm.subpixel(100, 40, 80) == 4
    assert pm.subpixel(100, 80, 40) == -4
    assert pm.subpixel(100, 99, 0) == -7
    assert pm.subpixel(100, 0, 99) == 7
    assert pm.subpixel(5, 5, 5) == 0


def test_weak_border_and_tie():
    scores = [0] * 256
    scores[3 * 16 + 9] = 1000
    scores[3 * 16 + 8] = 600
    scores[3 * 16 + 10] = 800
    scores[2 * 16 + 9] = 500
    scores[4 * 16 + 9] = 500
    den_t = 1000 * 256 * 2

    # (1000 << 16) against t x 2000
    assert pm.peak_fit(scores, den_t, 32768).status == pm.STATUS_ACCEPTED
    peak = pm.peak_fit(scores, den_t, 32769)
    assert (peak.status, peak.ex, peak.ey, peak.score) == (pm.STATUS_WEAK, 16, -80, 1000)

    peak = pm.peak_fit(scores, den_t, 0)
    assert (peak.ex, peak.ey) == (16 + pm.subpixel(1000, 600, 800), -80)
    assert peak.ex == 16 + trunc(8 * 200 / 600)

    scores[15] = 1000
    peak = pm.peak_fit(scores, den_t, 0)
    assert (peak.k, peak.status, peak.ex, peak.ey) == (15, pm.STATUS_BORDER, 112, -128)

    flat = pm.peak_fit([0] * 256, 0, 40000)
    assert (flat.k, flat.status, flat.ex, flat.ey) == (0, pm.STATUS_BORDER, -128, -128)
    assert pm.peak_fit([-5] * 256, 100 * 256, 0).status == pm.STATUS_WEAK


def trunc(value):
    return int(value)


# ============================================================================
# Records, sums and packet
# ============================================================================

def test_record_packing():
    record = pm.pack_record(site=5, status=0, pair_count=3, ex=-1, ey=2, score=-2)
    assert record == 0x00602FFFFFFFF850
    assert pm.unpack_record(record) == {"status": 0, "pair_count": 3, "ey": 2, "ex": -1,
                                        "score": -2, "site": 5}
    record = pm.pack_record(site=63, status=pm.STATUS_WEAK, pair_count=0x1FF, ex=-128, ey=112,
                            score=(1 << 24) - 1)
    assert record >> 61 == 1 and (record >> 53) & 0xFF == 0xFF
    assert pm.unpack_record(record)["ex"] == -128
    disabled = pm.pack_record(site=9, status=pm.STATUS_DISABLED, pair_count=1)
    assert disabled == (7 << 61) | (1 << 53) | (9 << 4)
    assert raises(pm.ModelError, pm.pack_record, 1, pm.STATUS_FRAME, 1, 0, 0, 5)
    assert raises(pm.ModelError, pm.pack_record, 1, pm.STATUS_ACCEPTED, 1, 256, 0, 5)


def test_fit_sums_hand_case():
    sites = [pm.SiteResult(0, 10, 20, pm.STATUS_ACCEPTED, ex=3, ey=-2, score=512 + 100),
             pm.SiteResult(1, 40, 8, pm.STATUS_ACCEPTED, ex=-1, ey=5, score=256),
             pm.SiteResult(2, 40, 8, pm.STATUS_WEAK, ex=16, ey=0, score=9000)]
    sums = pm.fit_sums(sites, 10)
    # w = 2 at X = 18, Y = 28, gx = 30, gy = -20 and w = 1 at X = 48, Y = 16, gx = -10, gy = 50
    assert sums == [3,
                    2 * 30 + 1 * -10,
                    2 * -20 + 1 * 50,
                    2 * 18 + 48,
                    2 * 28 + 16,
                    2 * (18 * -20 - 28 * 30) + (48 * 50 - 16 * -10),
                    2 * (18 * 18 + 28 * 28) + (48 * 48 + 16 * 16)]


def test_packet_words_and_check():
    sums = [0x0123456789ABCDEF, -1, 0, 1, 0, 0, -2]
    words = pm.packet_words(7, 0xFFFF, 0x10001, 40, 24, sums)
    assert words[:9] == [0x5AC3, 7, 0xFFFF, 1, 0x2818, 0x0123, 0x4567, 0x89AB, 0xCDEF]
    assert words[9:13] == [0xFFFF] * 4
    assert words[29:33] == [0xFFFF, 0xFFFF, 0xFFFF, 0xFFFE]
    check = 0
    for word in words[:33]:
        check ^= word
    assert words[33] == check
    assert pm.check_packet(words)
    assert pm.packet_sums(words) == sums


def test_site_counts_leave_out_disabled():
    statuses = [0, 0, 1, 2, 3, 4, 5, 6, 7, 7]
    sites = [pm.SiteResult(index, 8, 8, status) for index, status in enumerate(statuses)]
    assert pm.site_counts(sites) == (2, 6)


def test_packet_check_fails_on_bad_input():
    words = pm.packet_words(1, 0, 1, 64, 0, [5, 6, 7, 8, 9, 10, 11])
    corrupted = list(words)
    corrupted[20] ^= 0x0100
    assert raises(pm.ModelError, pm.check_packet, corrupted)
    assert raises(pm.ModelError, pm.check_packet, words[:33])
    assert raises(pm.ModelError, pm.check_packet, [0x5AC2] + words[1:])


def test_configuration_registers():
    config = pm.Config(homography=(-1, 2, -3, 4, -5, 6, -7, 8, -(1 << 31)), scale=0xFFFF,
                       x0=1, y0=2, step_x=3, step_y=4, enable=0x8000000000000001, threshold=9)
    values = config.register_values()
    assert values[0] == 0xFFFFFFFF and values[8] == 0x80000000
    assert values[10] == 0x04030201
    assert values[11:14] == [1, 0x80000000, 9]
    assert pm.Config.from_registers(values) == config
    assert raises(pm.ModelError, pm.Config(homography=(1 << 31,) + IDENTITY[1:]).check)


# ============================================================================
# Cycle budget
# ============================================================================

def test_cycle_table():
    rows = {row["columns"]: row for row in cycles.check_budget()}
    assert sorted(rows) == list(range(8, 17))
    assert rows[16]["mac"] == 4096 and rows[16]["pair"] == 286353 and rows[16]["budget"] == 294400
    assert rows[12]["mac"] == 5632
    assert rows[8]["mac"] == 8192
    assert rows[15]["pair"] == 312465 and round(rows[15]["budget"]) == 314027


def test_cycle_check_fails_on_bad_input():
    assert raises(cycles.BudgetError, cycles.check_budget, warp=4700)
    assert raises(cycles.BudgetError, cycles.check_budget, extra=260)


# ============================================================================
# Generated cases
# ============================================================================

def test_generated_cases_match_model():
    for name in ("workload", "edges", "binning2", "binning4"):
        directory = os.path.join(CASES, name)
        binning, frames, configs = generate.load_case(directory)
        case = generate.Case(name, name, binning, frames, configs)
        results = generate.run_case(case)
        records = generate.read_hex(os.path.join(directory, "records.hex"))
        words = generate.read_hex(os.path.join(directory, "report.hex"))
        assert records == [record for result in results for record in result.records]
        assert words == [word for result in results for word in result.words]
        for pair, result in enumerate(results, start=1):
            assert pm.check_packet(words[34 * (pair - 1):34 * pair])
            fields = [pm.unpack_record(record) for record in records[64 * (pair - 1):64 * pair]]
            assert [field["site"] for field in fields] == list(range(64))
            assert {field["pair_count"] for field in fields} == {pair}


if __name__ == "__main__":
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
