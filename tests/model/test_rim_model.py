import filecmp
import math
import os
import sys

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(REPO, "model"))

import gen_vectors as gv  # noqa: E402
import rim_model as rm  # noqa: E402

PKG = rm.parse_pkg()
CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(16))


# PACKAGE AND TABLES

def test_pkg_lanes_variants():
    four = rm.parse_pkg(lanes=4)
    two = rm.parse_pkg(lanes=2)
    assert (four["FFT_LANES"], four["W_MAX"]) == (4, 3650)
    assert (two["FFT_LANES"], two["W_MAX"]) == (2, 5700)
    assert four["DECH_CTX"] == 2 and two["DECH_CTX"] == 4
    for name in ("READY_DELAY", "DRAIN_LEAD", "GAP_MAX", "LATENCY", "INTERVAL"):
        assert four[name] == two[name]
    assert four["SLOPE_RST"] == [4096, 5793, 8192, 11585, -4096, -5793, -8192, -11585]


def test_newton_constants_match_pkg():
    ok, text = rm.constants_report(PKG)
    assert ok, text
    assert rm.WINDOW_CODE == {8: 0, 16: 1, 32: 2, 24: 3}
    for name in ("G00", "G02", "G11", "G20", "G22", "Q0", "Q1", "Q2"):
        assert len(PKG["NEWTON_" + name]) == 4
    for n_win, idx in rm.WINDOW_CODE.items():
        g = rm.newton_constants(n_win)
        assert rm.pkg_newton(PKG, n_win) == g
        u = range(-n_win + 1, n_win, 2)
        a = sum(x * x for x in u)
        b = sum(x ** 4 for x in u)
        d = n_win * b - a * a
        assert g["G00"] == round(b / d * 2 ** (16 + g["Q0"]))
        assert g["G11"] == round(1 / a * 2 ** (16 + g["Q1"]))
        assert g["G22"] == round(n_win / d * 2 ** (16 + g["Q2"]))
        assert g["G20"] == round(-a / d * 2 ** (16 + g["Q2"]))


def test_constants_cli_exit_code():
    assert rm.main(["--constants"]) == 0


def test_constants_report_fails_on_drift():
    changed = dict(PKG)
    changed["NEWTON_G00"] = list(PKG["NEWTON_G00"])
    changed["NEWTON_G00"][3] += 1
    ok, text = rm.constants_report(changed)
    assert not ok and "DIFFERS" in text
    short = dict(PKG)
    short["NEWTON_Q2"] = PKG["NEWTON_Q2"][:3]       # the three-entry arrays before the N = 24 window
    ok, text = rm.constants_report(short)
    assert not ok and "NEWTON_Q2 has 3 entries" in text
    onset = dict(PKG, INTF_ONSET=3)
    assert not rm.constants_report(onset)[0]
    assert not rm.constants_report(dict(PKG, DET_START=8))[0]
    rotated = dict(PKG)
    rotated["ROT_OFF"] = [PKG["ROT_OFF"][1], PKG["ROT_OFF"][0]] + PKG["ROT_OFF"][2:]
    assert not rm.constants_report(rotated)[0]


def test_pkg_stream_constants():
    assert (PKG["SEG_LEN"], PKG["L_MIN"], PKG["LONG_KEEP"]) == (128, 8, 140)
    assert (PKG.get("INTF_ONSET", 2), PKG.get("INTF_TAIL", 7)) == (rm.INTF_ONSET, rm.INTF_TAIL) == (2, 7)
    assert PKG["ROT_OFF"] == [tuple(r) for r in rm.ROTATION_OFFSETS]
    assert PKG.get("DET_START", 7) == rm.DET_START == 7


def round_away(x):
    return int(math.copysign(math.floor(abs(x) + 0.5), x))


def test_phasor_table_quarter_wave():
    # specification, Dechirp: Q[j] = round(2047 sin(2 pi j / 256)), 12-bit signed
    assert rm.PHASOR_Q == [round_away(2047 * math.sin(2 * math.pi * j / 256)) for j in range(65)]
    assert rm.PHASOR_Q[:4] == [0, 50, 100, 151] and rm.PHASOR_Q[9] == 449 and rm.PHASOR_Q[64] == 2047
    for i in range(256):
        pc, ps = rm.phasor(i)
        assert -2048 <= pc <= 2047 and -2048 <= ps <= 2047
        assert pc == round_away(2047 * math.cos(2 * math.pi * i / 256))
        assert ps == round_away(2047 * math.sin(2 * math.pi * i / 256))
    assert rm.phasor(0) == (2047, 0)
    assert rm.phasor(64) == (0, 2047)
    assert rm.phasor(128) == (-2047, 0)
    assert rm.phasor(192) == (0, -2047)
    # the earlier 16-bit table, kept for the study only
    assert rm.phasor(64, rm.DECHIRP_16.table) == (0, 16384)
    for i in range(256):
        pc, ps = rm.phasor(i, rm.DECHIRP_16.table)
        assert abs(pc - 16384 * math.cos(2 * math.pi * i / 256)) <= 0.5 + 1e-9
        assert abs(ps - 16384 * math.sin(2 * math.pi * i / 256)) <= 0.5 + 1e-9


def test_twiddles_and_atan_table():
    for m, (wr, wi) in enumerate(rm.TWIDDLE):
        assert abs(wr - 511 * math.cos(2 * math.pi * m / 128)) <= 0.5
        assert abs(wi + 511 * math.sin(2 * math.pi * m / 128)) <= 0.5
    for i, t in enumerate(rm.CORDIC_T):
        assert abs(t - math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20) <= 0.5


# FRAMING AND STROBE

@pytest.mark.parametrize("rotation,gaps", [(0, (5, 6, 6, 6)), (1, (6, 6, 6, 5)), (2, (6, 6, 5, 6)), (3, (6, 5, 6, 6))])
def test_slot_table(rotation, gaps):
    slots = [rm.slot(k, rotation) for k in range(13)]
    assert tuple(b - a for a, b in zip(slots, slots[1:5])) == gaps
    assert slots[4] == 23 and slots[8] == 46 and slots[12] == 69
    assert rm.slot(511, rotation) <= 2938 + (rotation == 1)
    assert rm.strobe_rotation([100 + s for s in slots[:4]]) == (rotation, True)


def test_rotation_unmatched_and_short():
    assert rm.strobe_rotation([0, 5, 10, 16]) == (0, False)
    assert rm.strobe_rotation([0, 6, 12]) == (0, False)
    # fewer than four samples: rotation 0, samples judged against it
    chirps = rm.framing([(1000, 0), (1006, 0), (1012, 0)], PKG)
    assert chirps[0].rotation == 0 and chirps[0].off_strobe == [1, 2]


def words(n, value=0):
    return [value] * n


def test_framing_gap_and_early():
    arr = [rm.slot(k, 0) for k in range(100)]
    arr += [arr[-1] + 64 + rm.slot(k, 0) for k in range(50)]      # gap of exactly GAP_MAX: same chirp
    arr += [arr[-1] + 65 + rm.slot(k, 0) for k in range(20)]      # GAP_MAX + 1: new chirp (early)
    arr += [4000 + rm.slot(k, 1) for k in range(512)]              # accepted, 4000 after S_0
    arr += [arr[-1] + 1 + rm.slot(k, 2) for k in range(10)]        # after 512: new chirp at once (early)
    chirps = rm.framing(list(zip(arr, words(len(arr)))), PKG)
    assert [(c.count, c.accepted, c.short) for c in chirps] == [
        (150, True, True), (20, False, True), (512, True, False), (10, False, True)]
    assert chirps[0].off_strobe == list(range(100, 150))
    assert chirps[2].rotation == 1 and chirps[2].off_strobe == []


# DETECTOR

def test_detector_hand_case():
    cfg = rm.reset_config(PKG)
    chan = [(100, 0)] * 8 + [(-600, 400)] * 5 + [(0, -100)] * 8
    in_burst, avg, ons, state = rm.envelope_detector(chan, cfg, rm.DetectorState(floor_q=1600))
    assert avg[7] == 100 and avg[8] == 212 and avg[12] == 662
    assert ons == [12]
    assert [n for n, b in enumerate(in_burst) if b] == list(range(12, 18))
    # floor: 1600, 1712, 1930, 2246, 2655 (frozen 12-18), 2701, 2632
    assert state.floor_q == 2632
    assert not state.reload


def test_detector_thresholds_are_strict():
    cfg = rm.reset_config(PKG)
    state = rm.DetectorState(floor_q=1600)          # floor_eff 100: on above 6400, off below 4000
    _, _, ons, _ = rm.envelope_detector([(400, 0)] * 8, cfg, state)
    assert ons == []
    _, _, ons, _ = rm.envelope_detector([(401, 0)] * 8, cfg, state)
    assert ons == [7]
    in_burst, _, _, _ = rm.envelope_detector([(401, 0)] * 8 + [(0, 250)] * 9, cfg, state)
    assert all(in_burst[7:])
    in_burst, _, _, _ = rm.envelope_detector([(401, 0)] * 8 + [(0, -249)] * 9, cfg, state)
    assert [n for n, b in enumerate(in_burst) if b] == list(range(7, 15))


def test_detector_no_reload_below_eight_samples():
    cfg = rm.reset_config(PKG)
    _, _, _, state = rm.envelope_detector([(30000, 0)] * 7, cfg, rm.DetectorState(floor_q=1600))
    assert not state.reload and state.floor_q == 1600
    _, _, ons, state = rm.envelope_detector([(30000, 0)] * 8, cfg, rm.DetectorState(floor_q=1600))
    assert ons == [7] and state.reload and state.reload_value == 16 * 30000


def test_detector_reload_after_full_burst():
    cfg = rm.reset_config(PKG)
    chan = [(1000, 0)] * 512
    in_burst, avg, ons, state = rm.envelope_detector(chan, cfg, rm.DetectorState(floor_q=1600))
    assert ons == [7] and all(in_burst[7:])
    assert state.reload and state.reload_value == 16000
    in_burst, _, ons, _ = rm.envelope_detector(chan, cfg, state)
    assert ons == [] and not any(in_burst)


def test_merge_start_and_reference():
    ib = [[False] * 40 for _ in range(4)]
    for n in range(10, 15):
        ib[0][n] = True
    for n in range(13, 20):
        ib[3][n] = True
    for n in range(22, 25):
        ib[1][n] = True
    avgs = [[0] * 40 for _ in range(4)]
    avgs[0][12] = 500
    avgs[3][18] = 500
    avgs[1][23] = 900
    bursts = rm.merge(ib, avgs)
    assert [(b.start, b.end, b.ref) for b in bursts] == [(3, 19, 0), (20, 24, 1)]
    # istart = max(start, n_a - 2), iend = max(istart, n_b - 7)
    assert [(b.istart, b.iend, b.ilength) for b in bursts] == [(8, 12, 5), (20, 20, 1)]


def merged_burst(n_a, n_b, prev_end=-1):
    ib = [[n_a <= n <= n_b for n in range(512)]] + [[False] * 512] * 3
    if prev_end >= 0:
        ib[1] = [n == prev_end for n in range(512)]
    bursts = rm.merge(ib, [[0] * 512] * 4)
    return bursts[-1]


def test_interfered_range():
    b = merged_burst(207, 299)                     # interferer about 205-292
    assert (b.start, b.end, b.length) == (200, 299, 100)
    assert (b.istart, b.iend, b.ilength) == (205, 292, 88)
    b = merged_burst(7, 45)                        # present when detection began: istart = start
    assert (b.start, b.istart, b.iend, b.ilength) == (0, 0, 38, 39)
    b = merged_burst(8, 45)                        # first on event one sample later: n_a - 2
    assert (b.start, b.istart, b.iend, b.ilength) == (1, 6, 38, 33)
    b = merged_burst(7, 10)
    assert (b.start, b.istart, b.iend, b.ilength, b.length) == (0, 0, 3, 4, 11)
    b = merged_burst(300, 303)                     # n_b - 7 before istart: a single sample
    assert (b.istart, b.iend, b.ilength, b.length) == (298, 298, 1, 11)
    b = merged_burst(103, 140, prev_end=100)       # later burst: start held after prev_end
    assert (b.start, b.istart, b.iend) == (101, 101, 133)
    b = merged_burst(110, 140, prev_end=104)
    assert (b.start, b.istart, b.iend) == (105, 108, 133)
    b = merged_burst(380, 511)                     # closed by the chirp end
    assert (b.end, b.iend, b.ilength, b.closed_at_end) == (511, 504, 127, True)


def test_candidate_outcome_by_li():
    def outcome(li):
        b = merged_burst(200, 200 + li + 4)        # n_b - n_a = Li + 4, L = Li + 12
        assert b.ilength == li and b.length == li + 12
        return rm.candidate_outcome(b, PKG)
    assert [outcome(li) for li in (2, 7, 8, 9, 11, 128, 129, 200)] == [
        "blank_short", "blank_short", "engine", "engine", "engine", "engine", "blank_long", "blank_long"]
    b = merged_burst(200, 200 + 129 + 4)
    assert rm.long_blank_range(b, PKG) == (193, 193 + 139)
    assert rm.long_blank_range(rm.Burst(207, 330, 200, 330, False, [0] * 4, 0), PKG) == (200, 330)


def test_classes_long_keep():
    cand = rm.Burst(207, 399, 200, 399, False, [0] * 4, 0)
    later = rm.Burst(420, 430, 413, 430, False, [0] * 4, 0)
    zero = rm.classes(512, [cand, later], PKG)
    assert [n for n in range(512) if zero[n]] == list(range(340, 400)) + list(range(413, 431))
    # Li <= 128 leaves no sample at or beyond start + LONG_KEEP
    b = merged_burst(207, 207 + 128 + 4)
    assert b.ilength == 128 and not any(rm.classes(512, [b], PKG))


def test_deadline_uses_istart():
    ch = rm.Chirp(0, 0, True, 1000, arrivals=[1000 + rm.slot(k, 2) for k in range(512)], rotation=2)
    b = merged_burst(207, 299)
    assert rm.deadline(ch, b, PKG) == 1000 + rm.slot(205, 2) + 7360 - PKG["DRAIN_LEAD"]
    assert rm.ready_cycle(ch, b, PKG) == ch.arrivals[306] + PKG["READY_DELAY"]
    b = merged_burst(7, 60)                        # n_a = DET_START: deadline from sample 0
    assert rm.deadline(ch, b, PKG) == 1000 + 7360 - PKG["DRAIN_LEAD"]


# DECHIRP AND FFT

def test_segment_centre():
    assert [rm.segment_centre(n) for n in (1, 2, 8, 9, 24, 39, 40, 127, 128)] == [0, 0, 3, 4, 11, 19, 19, 63, 63]


def test_dechirp_phase_recurrence():
    for k_code in (4096, -11585, 240, 32767, -32768):
        for ctr in (0, 3, 19, 63):
            direct = [(16 * k_code * (n - ctr) ** 2) & rm.MASK24 for n in range(128)]
            phases = rm.dechirp_phase_recurrence(k_code, ctr)
            assert phases == direct
            assert phases[0] == (16 * k_code * ctr * ctr) & rm.MASK24
            assert (phases[1] - phases[0]) & rm.MASK24 == (16 * k_code * (1 - 2 * ctr)) & rm.MASK24


def test_dechirp_input_shift_and_padding():
    x = [(0, 0)] * 10 + [(-1, 32767), (-32768, -17), (15, -16), (16, 32752)] + [(999, 999)] * 5
    u = rm.dechirp_input(x, 10, 4)
    assert len(u) == 128
    assert u[:4] == [(-1, 2047), (-2048, -2), (0, -1), (1, 2047)]
    assert u[4:] == [(0, 0)] * 124
    assert rm.dechirp_input(x, 10, 4, rm.DECHIRP_16)[:2] == [(-1, 32767), (-32768, -17)]


def test_dechirp_against_direct_formula():
    # specification, Dechirp, written out: u = x >>> 4, P from cos/sin directly, (u*P + 2^7) >>> 8
    rng = np.random.default_rng(7)
    x = [(int(a), int(b)) for a, b in rng.integers(-32768, 32768, size=(200, 2))]
    start, length = 40, 100
    slopes = [4096, -5793, 8192, -11585, 240, 32767, -32768, 0]
    ctr = rm.segment_centre(length)
    trials = rm.dechirp(rm.dechirp_input(x, start, length), slopes, ctr)
    for t, k_code in enumerate(slopes):
        for n in range(128):
            ur, ui = ((x[start + n][0] // 16, x[start + n][1] // 16) if n < length else (0, 0))
            i = ((16 * k_code * (n - ctr) ** 2) % (1 << 24)) // (1 << 16)
            pc = round_away(2047 * math.cos(2 * math.pi * i / 256))
            ps = round_away(2047 * math.sin(2 * math.pi * i / 256))
            assert trials[t][n] == ((ur * pc + ui * ps + 128) // 256, (ui * pc - ur * ps + 128) // 256)


def test_dechirp_output_bound():
    # specification, Dechirp: |y| stays below 23,200 for every 12-bit input and phasor
    worst = 0
    for i in range(256):
        pc, ps = rm.phasor(i)
        for ur in (-2048, 2047):
            for ui in (-2048, 2047):
                for v in (ur * pc + ui * ps, ui * pc - ur * ps):
                    worst = max(worst, abs((v + 128) >> 8))
    assert 23100 < worst < 23200
    # full-scale inputs through the model's dechirp, which checks the bound on every output
    x = [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)] * 32
    trials = rm.dechirp(rm.dechirp_input(x, 0, 128), PKG["SLOPE_RST"], 63)
    assert max(max(abs(a), abs(b)) for t in trials for a, b in t) > 22000


def test_dechirp_matched_trial_is_dc():
    k_code, ctr = 5793, 50
    u = []
    for n in range(128):
        pc, ps = rm.phasor(((16 * k_code * (n - ctr) ** 2) & rm.MASK24) >> 16)
        u.append((pc, ps))
    trials = rm.dechirp(u, [k_code] * 8, ctr)
    for yr, yi in trials[0]:
        # |P|^2 / 256 with |P| = 2047 +- 0.71
        assert abs(yr - 16368) <= 12 and yi == 0
    assert rm.dechirp(u, [k_code], 0)[0] != trials[0]


def test_dechirp_12_bit_tracks_16_bit():
    # the 12-bit dechirp is the 16-bit one scaled by 2047/2048 within the input truncation
    rng = np.random.default_rng(11)
    x = [(int(a), int(b)) for a, b in rng.integers(-32768, 32768, size=(128, 2))]
    for k_code in (4096, -8192):
        y12 = rm.dechirp(rm.dechirp_input(x, 0, 128), [k_code], 63)[0]
        y16 = rm.dechirp(rm.dechirp_input(x, 0, 128, rm.DECHIRP_16), [k_code], 63, rm.DECHIRP_16)[0]
        for a, b in zip(y12, y16):
            if max(abs(b[0]), abs(b[1])) < 32000:   # the 16-bit format wraps beyond 16 bits
                assert abs(a[0] - b[0]) <= 24 and abs(a[1] - b[1]) <= 24


def clean_chirp(start, length, k_code, t0, amp=12000.0):
    n = np.arange(512)
    x = np.zeros(512, complex)
    m = n[start:start + length]
    x[start:start + length] = amp * np.exp(1j * (np.pi * k_code * 2.0 ** -19 * (m - t0) ** 2 + 0.4))
    return [(int(round(v.real)), int(round(v.imag))) for v in x]


@pytest.mark.parametrize("k_code", [4096, 5793, 8192, 11585, -4096, -5793, -8192, -11585])
def test_dechirp_centre_puts_peak_near_bin_zero(k_code):
    # interferer with its zero-frequency point at the segment centre of a 128-sample job: bin 0,
    # where a phase referred to the segment start wraps past Nyquist for |K| = 4096
    start, length = 150, 128
    ctr = rm.segment_centre(length)
    x = clean_chirp(start, length, k_code, start + ctr)
    coarse = rm.coarse_estimate(x, start, start + length - 1, PKG["SLOPE_RST"])
    assert coarse["k_c"] == k_code and coarse["m_s"] == 0
    # t0 ten samples after the centre: m_s = -(t0 - start - ctr) * K / 4096
    x = clean_chirp(start, length, k_code, start + ctr + 10)
    coarse = rm.coarse_estimate(x, start, start + length - 1, PKG["SLOPE_RST"])
    assert coarse["k_c"] == k_code and abs(coarse["m_s"] + 10 * k_code / 4096) <= 1
    q, t_c = rm.window(start, start + length - 1, coarse["m_s"], coarse["k_c"], 32, start + ctr)
    assert abs(t_c - (start + ctr + 10)) <= 1
    if abs(k_code) == 4096:
        # referred to the segment start the tone sits 73 bins out and wraps past Nyquist
        old = rm.coarse_estimate(x, start, start + length - 1, PKG["SLOPE_RST"], centre=0)
        assert old["m_s"] == (-(ctr + 10) * k_code // 4096 + 64) % 128 - 64


def dif_recursive(x):
    """Radix-2 DIF written as the usual recursion: sums give the even bins, differences the odd ones."""
    size = len(x)
    if size == 1:
        return list(x)
    half = size // 2
    a, b = [], []
    for n in range(half):
        (pr, pi), (qr, qi) = x[n], x[n + half]
        wr, wi = rm.TWIDDLE[n * (128 // size)]
        a.append(((pr + qr + 1) >> 1, (pi + qi + 1) >> 1))
        dr, di = pr - qr, pi - qi
        b.append(((dr * wr - di * wi + 512) >> 10, (dr * wi + di * wr + 512) >> 10))
    out = [None] * size
    out[0::2] = dif_recursive(a)
    out[1::2] = dif_recursive(b)
    return out


def test_fft_bit_exact_recursion():
    rng = np.random.default_rng(5)
    for _ in range(4):
        pts = [tuple(int(v) for v in rng.integers(-23000, 23000, 2)) for _ in range(128)]
        assert rm.fft_dif(pts) == dif_recursive(pts)
    impulse = [(1000, 0)] + [(0, 0)] * 127
    assert rm.fft_dif(impulse)[0] == (8, 0)        # 1000 halved seven times, rounding half up


def test_fft_against_numpy():
    rng = np.random.default_rng(7)
    for trial in range(6):
        if trial == 0:
            n = np.arange(128)
            x = 20000 * np.exp(2j * np.pi * 37 * n / 128)
        else:
            x = rng.uniform(-16000, 16000, 128) + 1j * rng.uniform(-16000, 16000, 128)
        pts = [(int(round(v.real)), int(round(v.imag))) for v in x]
        xi = np.array([complex(*p) for p in pts])
        ours = np.array([complex(*b) for b in rm.fft_dif(pts)])
        ref = np.fft.fft(xi) / 128
        # 7 roundings of at most 1 LSB, halved at each later stage, and the twiddles'
        # 511/1024 scale and 10-bit angle error, at most 0.35% of each path, over 7 stages
        bound = 3 + 0.025 * np.sum(np.abs(xi)) / 128
        assert np.max(np.abs(ours - ref)) <= bound
        if trial == 0:
            assert np.argmax(np.abs(ours)) == 37


def test_peak_tie_break():
    spectra = [[(0, 0)] * 128 for _ in range(8)]
    spectra[2][5] = (7, 0)
    spectra[1][100] = (3, -4)
    assert rm.peak(spectra) == (1, 100, 7)
    spectra[1][3] = (-2, 5)
    assert rm.peak(spectra) == (1, 3, 7)
    spectra[6][0] = (0, 8)
    assert rm.peak(spectra) == (6, 0, 8)


def test_window_rules():
    rule = {n: rm.window_length(n) for n in (8, 15, 16, 23, 24, 31, 32, 39, 40, 128)}
    assert rule == {8: 8, 15: 8, 16: 16, 23: 16, 24: 24, 31: 24, 32: 32, 39: 32, 40: 32, 128: 32}
    # q = round(m_s * 4096 / K_c) half away from zero; t0 = start + ctr - q
    origin = 100 + rm.segment_centre(128)          # 163
    assert rm.window(100, 227, -32, 4096, 32, origin) == (-32, 195)
    assert rm.window(100, 227, 3, 8192, 32, origin) == (2, 161)      # 1.5 rounds to 2
    assert rm.window(100, 227, -3, 8192, 32, origin) == (-2, 165)
    assert rm.window(100, 227, 63, -240, 32, origin) == (-1024, 212)  # clipped, then held inside
    assert rm.window(100, 227, 60, 4096, 32, origin) == (60, 116)     # held at start + N/2
    assert rm.window(100, 107, 5, 0, 8, 103) == (0, 104)
    assert rm.window(200, 229, 4, 8192, 24, 214) == (2, 212)          # N = 24 inside [200, 229]
    assert rm.window(200, 229, -20, 8192, 24, 214) == (-10, 218)      # end - N/2 + 1


def test_phase_model_init_centre():
    k_c, m_s, start, length = 8192, -3, 200, 30
    ctr = rm.segment_centre(length)
    q, t_c = rm.window(start, start + length - 1, m_s, k_c, 24, start + ctr)
    c = rm.phase_model_init(k_c, m_s, t_c, start + ctr, 0x1234)
    assert c[2] == k_c << 10
    assert c[1] == (k_c * 2 ** 11 * (2 * (t_c - start - ctr) - 1) + m_s * 2 ** 24) & rm.MASK32
    assert c[0] == (0x1234 * 2 ** 16 - c[1] - c[2]) & rm.MASK32
    # the model's slope in turns per sample at n: K*2^-19*(n - t0), t0 = start + ctr - m_s*4096/K
    t0 = start + ctr - m_s * 4096 / k_c
    for n in (t_c - 5, t_c, t_c + 7):
        u = 2 * (n - t_c) + 1
        step = rm.wrap(rm.phase_model(c, u + 2) - rm.phase_model(c, u), 32) / 2 ** 32
        assert abs(step - k_c * 2.0 ** -19 * (n + 0.5 - t0)) < 1e-6


# CORDIC

def test_cordic_vectoring_angle():
    rng = np.random.default_rng(3)
    for _ in range(2000):
        x, y = (int(v) for v in rng.integers(-32768, 32768, 2))
        if abs(x) + abs(y) < 2000:
            continue
        theta = rm.cordic_vectoring(x, y)
        ref = math.atan2(y, x) / (2 * math.pi) * 65536
        err = (theta - ref + 32768) % 65536 - 32768
        assert abs(err) <= 3, (x, y, theta, ref)


def test_cordic_rotation():
    amp = 28141 * math.sqrt(2) * CORDIC_GAIN / 4
    for p in range(0, 65536, 97):
        sr, si = rm.cordic_rotation(p)
        ang = 2 * math.pi * p / 65536
        assert abs(sr - amp * math.cos(ang)) <= 3 and abs(si - amp * math.sin(ang)) <= 3, p


# NEWTON

@pytest.mark.parametrize("n_win", [8, 16, 24, 32])
def test_newton_converges_on_clean_chirp(n_win):
    t_c = 64
    true = [(0x12345678) & rm.MASK32, (int(0.013 * 2 ** 32)) & rm.MASK32, int(0.0011 * 2 ** 32) & rm.MASK32]
    win = range(t_c - n_win // 2, t_c + n_win // 2)
    us = [2 * (n - t_c) + 1 for n in win]
    thetas = [((rm.phase_model(true, u) + (1 << 15)) & rm.MASK32) >> 16 for u in us]
    start = [(true[0] + (1 << 27)) & rm.MASK32, (true[1] - (1 << 23)) & rm.MASK32,
             (true[2] + (1 << 20) // n_win) & rm.MASK32]
    g = rm.pkg_newton(PKG, n_win)
    c, history = rm.newton_iterations(start, thetas, us, g)
    worst0 = max(abs(rm.signed16(((t << 16) - rm.phase_model(start, u) + (1 << 15) & rm.MASK32) >> 16))
                 for t, u in zip(thetas, us))
    worst = max(abs(rm.signed16(((t << 16) - rm.phase_model(c, u) + (1 << 15) & rm.MASK32) >> 16))
                for t, u in zip(thetas, us))
    assert worst0 > 500 and worst <= 1
    assert abs(rm.wrap(c[2] - true[2], 32)) < 2 ** 18 // n_win


# FIT, SUBTRACTION, SATURATION

def test_fit_recovers_amplitude():
    s = [rm.cordic_rotation((1000 * n * n) & rm.MASK16) for n in range(100)]
    a_true = (12000, -5000)
    x = [(rm.sat16((a_true[0] * sr - a_true[1] * si + 8192) >> 14), rm.sat16((a_true[0] * si + a_true[1] * sr + 8192) >> 14))
         for sr, si in s]
    a, fs, size = rm.fit(x, s, 0, 100)
    assert (fs, size) == (18, 64)
    assert abs(a[0] - a_true[0]) <= 2 and abs(a[1] - a_true[1]) <= 2


def test_subtraction_saturates_both_ways():
    assert rm.subtraction((32000, -32000), (20000, 0), (-16384, 16384)) == (32767, -32768)
    assert rm.subtraction((-30000, 30000), (20000, 0), (16384, -16384)) == (-32768, 32767)
    assert rm.subtraction((100, -100), (0, 0), (16384, 0)) == (100, -100)
    assert rm.sat16(40000) == 32767 and rm.sat16(-40000) == -32768


@pytest.mark.parametrize("length,k_code,n_win", [(80, 6000, 32), (34, 8192, 32), (30, 6000, 24), (20, 8192, 16), (10, 8192, 8)])
def test_engine_removes_clean_burst(length, k_code, n_win):
    rng = np.random.default_rng(11)
    n = np.arange(512)
    start = 200
    k = k_code * 2.0 ** -19
    stored, clean = [], []
    for c in range(4):
        base = 500 * np.exp(2j * np.pi * 0.09 * n + 1j * c) + 30 * (rng.standard_normal(512) + 1j * rng.standard_normal(512))
        intf = np.zeros(512, complex)
        m = n[start:start + length]
        intf[start:start + length] = 12000 * gv.GAIN_REF[c] * np.exp(1j * np.pi * k * (m - start - length / 2) ** 2)
        q = lambda v: [(int(round(z.real)), int(round(z.imag))) for z in v]
        stored.append(q(base + intf))
        clean.append(q(base))
    job = rm.engine_job(stored, start, start + length - 1, 0, PKG["SLOPE_RST"], PKG)
    assert job["n_win"] == n_win and job["ctr"] == (length - 1) >> 1
    assert job["t_c"] - n_win // 2 >= start and job["t_c"] + n_win // 2 - 1 <= start + length - 1
    p_in = p_out = 0.0
    for c in range(4):
        for i in range(length):
            b = complex(*clean[c][start + i])
            p_in += abs(complex(*stored[c][start + i]) - b) ** 2
            p_out += abs(complex(*job["residual"][c][i]) - b) ** 2
    assert 10 * math.log10(p_in / p_out) > 25


def test_residuals_only_over_interfered_range():
    burst = gv.BurstSpec(b0=120, length=28, slope=8192, amp=15000)   # Li about 28: N = 24
    test = gv.TestSpec("unit", [gv.ChirpSpec(S=10, bursts=[burst])], seed=5)
    samples = gv.render(test)
    result = rm.simulate(samples, (), None, PKG)
    entry = result.info[0]
    b, job = entry["bursts"][0], entry["job"]
    assert entry["outcome"] == "removed" and job["n_win"] == 24 and b.ilength >= 24
    assert (b.istart - b.start, b.end - b.iend) == (5, 7)
    words_in = [w for _, w in samples]
    changed = [k for k in range(512) if entry["words"][k] != words_in[k]]
    assert changed and min(changed) >= b.istart and max(changed) <= b.iend
    assert len(changed) > 0.9 * b.ilength
    outputs = {o[1]: o[4] for o in result.outputs}
    assert all(outputs[k] == words_in[k] for k in range(b.start, b.istart))
    assert all(outputs[k] == words_in[k] for k in range(b.iend + 1, b.end + 1))


def test_burst_present_at_detection_start_is_removed_from_sample_0():
    # chirp 1 (chirp 0 settles the floor from its reset value); second review case 3
    burst = gv.BurstSpec(b0=0, length=39, slope=8192, t0=6, amp=15000)
    test = gv.TestSpec("unit", [gv.ChirpSpec(S=10), gv.ChirpSpec(S=3690, bursts=[burst])], seed=5)
    samples = gv.render(test)[512:]
    clean = gv.render(gv.TestSpec("unit", [gv.ChirpSpec(S=10), gv.ChirpSpec(S=3690)], seed=5))[512:]
    result = rm.simulate(gv.render(test), (), None, PKG)
    entry = result.info[1]
    b, job = entry["bursts"][0], entry["job"]
    assert (b.n_a, b.start, b.istart) == (rm.DET_START, 0, 0)
    assert entry["outcome"] == "removed" and job["ctr"] == (b.ilength - 1) >> 1
    assert job["n_win"] == rm.window_length(b.ilength)

    def err(word_lists, lo, hi):
        return sum((p[0] - q[0]) ** 2 + (p[1] - q[1]) ** 2
                   for k in range(lo, hi + 1)
                   for p, q in zip(rm.unpack_sample(word_lists[k]), rm.unpack_sample(clean[k][1])))
    words_in = [w for _, w in samples]
    # samples 0-4, outside the range of the previous rule, are now estimated and subtracted
    assert 10 * math.log10(err(words_in, 0, 4) / err(entry["words"], 0, 4)) > 10


# ACCEPTANCE

def test_two_lanes_clear_every_second_chirp():
    pkg2 = rm.parse_pkg(lanes=2)
    test = gv.workload(PKG)
    gv.tune(test, PKG)
    samples = gv.render(test)
    four = rm.simulate(samples, (), None, PKG, estimate=False)
    two = rm.simulate(samples, (), None, pkg2, estimate=False)
    assert [e["outcome"] for e in four.info] == ["removed"] * 10
    assert [e["outcome"] for e in two.info] == ["removed", "overrun"] * 5


def test_acceptance_deadline():
    seq = rm.Sequencer()
    assert rm.acceptance(seq, 1000, 1000 + 3650, PKG) == (True, 1000)
    assert seq.reserved == 4650
    seq2 = rm.Sequencer()
    assert rm.acceptance(seq2, 1000, 1000 + 3649, PKG) == (False, 1000)
    assert seq2.reserved is None


def test_apply_commits_only_on_exactly_one():
    ops = [(10, 1, 0x02, 0x1C14), (20, 1, 0x01, 3), (40, 1, 0x01, 0x0101), (60, 1, 0x01, 0x0001)]
    commits, _ = rm.ring_schedule(ops, PKG)
    assert len(commits[0]) == 1 and commits[0][0][1]["thr_on"] == 0x14 and commits[0][0][1]["thr_off"] == 0x1C
    assert commits[0][0][0] > rm.ring_to_core(64)


def test_frames_to_other_nodes_change_nothing():
    ops = [(10, 1, 0x02, 0x1C14, 0x53), (20, 1, 0x01, 1, 0x12), (30, 0, 0x02, 0), (40, 1, 0x01, 1),
           (50, 1, 0x0C, 0x1234, 0xD2), (60, 0, 0x0C, 0)]
    commits, reads = rm.ring_schedule(ops, PKG)
    assert len(commits[0]) == 1 and commits[0][0][1] == rm.reset_config(PKG)
    assert [r[3] for r in reads] == [PKG["THR_OFF_RST"] << 8 | PKG["THR_ON_RST"], PKG["SLOPE_RST"][4] & 0xFFFF]
    with pytest.raises(rm.ModelError):
        rm.ring_schedule([(10, 2, 0x1E, 0, 0x53)], PKG)


def test_commit_near_chirp_start_is_refused():
    with pytest.raises(rm.AmbiguousTiming):
        rm.configuration_snapshot([(1000, rm.reset_config(PKG))], 1150, PKG)


# VECTORS

def test_vectors_reproducible(tmp_path):
    first, second = tmp_path / "a", tmp_path / "b"
    gv.generate(str(first), verbose=False)
    gv.generate(str(second), verbose=False)
    names = sorted(os.listdir(first))
    assert len(names) == 4 * len(gv.TESTS)
    match, mismatch, errors = filecmp.cmpfiles(first, second, names, shallow=False)
    assert not mismatch and not errors
    committed = os.path.join(REPO, "tb", "vectors")
    if os.path.isdir(committed) and os.listdir(committed):
        match, mismatch, errors = filecmp.cmpfiles(first, committed, names, shallow=False)
        assert not mismatch and not errors, "tb/vectors is stale: run model/gen_vectors.py"


def test_lengths_vectors_cover_li():
    test, samples, result = gv.build(gv.lengths, PKG)
    got = [(e["bursts"][0].ilength, e["outcome"], e["job"]["n_win"] if e["job"] else None) for e in result.info]
    assert got == [(5, "blank_short", None), (8, "removed", 8), (9, "removed", 8), (10, "removed", 8),
                   (11, "removed", 8), (16, "removed", 16), (23, "removed", 16), (24, "removed", 24),
                   (31, "removed", 24), (32, "removed", 32), (100, "removed", 32), (128, "removed", 32),
                   (129, "blank_long", None), (250, "blank_long", None)]
    assert result.end_cycle < 60000


def test_engine_cycle_reads_carry_a_lower_bound():
    test, samples, result = gv.build(gv.rotations, PKG)
    eng = {addr: value for r, op, addr, value in result.ring if op in (2, 3)}
    assert eng == {PKG["A_STATUS0"] + rm.STATUS_NAMES.index("ENG_LAST"): rm.ENG_MIN_4,
                   PKG["A_STATUS0"] + rm.STATUS_NAMES.index("ENG_MAX"): rm.ENG_MIN_4}
    # before any job has finished the bound is 0
    early = rm.simulate(samples, [(40, 3, 0x1E, 0)], None, PKG, estimate=False)
    assert early.ring == [(40, 3, 0x1E, 0)]


def test_config_vectors_cover_slope_bits():
    test, samples, result = gv.build(gv.config, PKG)     # check_slope_bits raises on a gap
    assert [e["outcome"] for e in result.info] == ["removed"] * 16
    assert sorted({e["job"]["trial"] for e in result.info}) == list(range(8))
    assert all(a ^ b == 0xFFFF for a, b in zip(gv.GRID_A[:3] + (gv.SLOPE3_NEW,) + gv.GRID_A[4:], gv.GRID_B))
    assert len([f for f in test.ring if len(f) > 4 and f[4] != PKG["RING_NODE_ID"]]) >= 6


def test_peak_vectors_hold_exact_ties():
    test, samples, result = gv.build(gv.peak, PKG)      # check_peak_ties raises if a tie is lost
    assert [e["job"]["trial"] // 2 % 2 for e in result.info] == [1, 1, 0, 0]


def test_vector_format_and_latency(tmp_path):
    gv.generate(str(tmp_path), only=["workload", "framing"], verbose=False)
    for name in ("workload", "framing"):
        def read(kind):
            with open(tmp_path / ("%s_%s.hex" % (name, kind))) as handle:
                lines = handle.read().splitlines()
            assert lines[0] == gv.HEADER.strip()
            return lines[1:]
        cfg = [int(v, 16) for v in read("cfg")]
        smp, exp, ring = read("smp"), read("exp"), read("ring")
        assert cfg[:3] == [len(smp), len(exp), len(ring)] and len(cfg) == 8
        assert all(len(v) == 40 for v in smp) and all(len(v) == 56 for v in exp) and all(len(v) == 18 for v in ring)
        assert all(v == v.lower() for v in smp + exp + ring)
        cycles = [int(v[16:24], 16) for v in exp]
        assert cycles == sorted(cycles) and cycles[-1] < cfg[3]
        if name == "workload":
            assert cfg[6] == 1
            assert all(int(v[16:24], 16) - int(v[8:16], 16) == 7360 for v in exp)
