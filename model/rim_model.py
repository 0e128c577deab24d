#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from dataclasses import dataclass, field
from fractions import Fraction

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PKG_PATH = os.path.join(REPO, "rtl", "rim_pkg.sv")

MASK16 = (1 << 16) - 1
MASK20 = (1 << 20) - 1
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1

# Values fixed by the specification text rather than by rim_pkg
FLOOR_Q_MAX = (1 << 21) - 1          # Envelope detector: floor_q reset value and clip
DET_START = 7                        # Envelope detector: first sample with a full window
AVG_LEN = 8
INTF_ONSET = 2                       # Merged bursts: istart = max(start, n_a - 2), start if n_a = DET_START
INTF_TAIL = 7                        # Merged bursts: iend = max(istart, n_b - 7)
T0_CLIP = 1024                       # Window: q clipped to -1024..1024
CORDIC_W = 20
ENG_MIN_4 = 2048                     # dechirp 256 + FFT 7 x 256: lower bound of any job
ROTATION_OFFSETS = (
    (0, 5, 11, 17),
    (0, 6, 12, 18),
    (0, 6, 12, 17),
    (0, 6, 11, 17),
)

# Margins for the timing-dependent rules (core cycles). The generator refuses a
# stimulus in which a rule's outcome could depend on a pipeline delay that the
# specification leaves open.
COMMIT_MARGIN = 200                  # commit to chirp start
STATUS_WINDOW = 1024 + 100           # status copy period plus handshake
STATUS_AFTER = 60
TAKE_MARGIN = 16                     # job slot to engine take
RESET_OUT_MARGIN = 2                 # no output this close to the reset edge
RING_PERIOD_NS = 40.0
CORE_PERIOD_NS = 8.695


class ModelError(Exception):
    pass


class AmbiguousTiming(ModelError):
    pass


# PACKAGE CONSTANTS

def sv_number(text):
    m = re.fullmatch(r"\s*(-)?\s*(?:(\d+)?'(s)?([dhbo]))?([0-9a-fA-F_]+)\s*", text)
    if not m:
        raise ValueError(text)
    neg, _, _, base, digits = m.groups()
    radix = {"d": 10, "h": 16, "b": 2, "o": 8, None: 10}[base]
    value = int(digits.replace("_", ""), radix)
    return -value if neg else value


def parse_pkg(path=PKG_PATH, lanes=4):
    defined = {"RIM_LANES_2"} if lanes == 2 else set()
    if lanes not in (2, 4):
        raise ValueError("lanes must be 2 or 4")
    kept = []
    active = [True]
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0]
            word = line.strip()
            if word.startswith("`ifdef"):
                active.append(active[-1] and word.split()[1] in defined)
            elif word.startswith("`ifndef"):
                active.append(active[-1] and word.split()[1] not in defined)
            elif word.startswith("`else"):
                top = active.pop()
                active.append(active[-1] and not top)
            elif word.startswith("`endif"):
                active.pop()
            elif active[-1]:
                kept.append(line)
    text = "".join(kept)
    pkg = {}
    for m in re.finditer(r"localparam\s+(.*?)\s+(\w+)\s*(\[\s*\d+\s*\])?\s*=\s*(.*?);", text, re.S):
        name, value = m.group(2), m.group(4).strip()
        try:
            if value.startswith("'{"):
                pkg[name] = [sv_number(v) for v in value[2:-1].split(",")]
            elif re.fullmatch(r"[\w\s'+*/()-]+", value):
                expr = re.sub(r"(-?\d*'s?[dhbo][0-9a-fA-F_]+)", lambda w: str(sv_number(w.group(0))), value)
                expr = re.sub(r"\b[A-Za-z_]\w*\b", lambda w: str(pkg[w.group(0)]), expr)
                pkg[name] = eval(expr.replace("/", "//"), {"__builtins__": {}})
        except (ValueError, KeyError, SyntaxError):
            pass  # constants the model does not use (struct literals, $clog2)
    m = re.search(r"ROT_OFF\s*=\s*\{(.*?)\};", text, re.S)
    if m:
        rows = re.findall(r"\{([^{}]*)\}", m.group(1))
        # packed {rotation 3 .. 0}, each {OFF[3] .. OFF[0]}
        pkg["ROT_OFF"] = [tuple(sv_number(v) for v in reversed(row.split(","))) for row in reversed(rows)]
    pkg["LANES"] = lanes
    return pkg


# ARITHMETIC HELPERS

def round_half_away(x):
    if isinstance(x, Fraction):
        sign = 1 if x >= 0 else -1
        return sign * math.floor(abs(x) + Fraction(1, 2))
    frac = abs(x) - math.floor(abs(x))
    if abs(frac - 0.5) < 1e-6:
        raise ModelError("table value %r too close to a rounding tie" % x)
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed16(value):
    return wrap(value, 16)


def sat16(value):
    return max(-32768, min(32767, value))


def pack_sample(chans):
    word = 0
    for c, (i, q) in enumerate(chans):
        word |= ((q & MASK16) << 16 | (i & MASK16)) << (32 * c)
    return word


def unpack_sample(word):
    return [(signed16(word >> (32 * c)), signed16(word >> (32 * c + 16))) for c in range(4)]


# TABLES

def phasor_table(amp):
    """Dechirp: Q[j] = round(amp * sin(2*pi*j/256)), j = 0..64, half away from zero."""
    return [0 if j == 0 else amp if j == 64 else round_half_away(amp * math.sin(2 * math.pi * j / 256))
            for j in range(65)]


@dataclass(frozen=True)
class DechirpFormat:
    in_shift: int                    # u = x >>> in_shift per component
    table: tuple                     # Q[0..64]
    out_shift: int                   # y = (u*P + 2^(out_shift-1)) >>> out_shift
    y_max: int                       # bound on |yr|, |yi| given by the specification; None: wrap to 16 bits


# Specification, Dechirp: 12-bit input and phasor, products >>> 8
DECHIRP_12 = DechirpFormat(in_shift=4, table=tuple(phasor_table(2047)), out_shift=8, y_max=23199)
# Earlier revisions: 16-bit input and phasor, products >>> 15; model-only, for the study
DECHIRP_16 = DechirpFormat(in_shift=0, table=tuple(phasor_table(16384)), out_shift=15, y_max=None)
PHASOR_Q = list(DECHIRP_12.table)


def phasor(i, table=PHASOR_Q):
    """Dechirp: PC[i], PS[i] by quarter-wave symmetry of Q."""
    q, j = i >> 6, i & 63
    if q == 0:
        return table[64 - j], table[j]
    if q == 1:
        return -table[j], table[64 - j]
    if q == 2:
        return -table[64 - j], -table[j]
    return table[j], -table[64 - j]


def _twiddle(m):
    if m == 0:
        return 511, 0
    if m == 32:
        return 0, -511
    return (round_half_away(511 * math.cos(2 * math.pi * m / 128)),
            -round_half_away(511 * math.sin(2 * math.pi * m / 128)))


TWIDDLE = [_twiddle(m) for m in range(64)]
CORDIC_T = [131072] + [round_half_away(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20) for i in range(1, 16)]


def bitrev7(p):
    return int("{:07b}".format(p)[::-1], 2)


def newton_constants(n_win):
    u = range(-n_win + 1, n_win, 2)
    a = sum(x * x for x in u)
    b = sum(x ** 4 for x in u)
    d = n_win * b - a * a
    rows = {
        0: {"G00": Fraction(b, d), "G02": Fraction(-a, d)},
        1: {"G11": Fraction(1, a)},
        2: {"G20": Fraction(-a, d), "G22": Fraction(n_win, d)},
    }
    out = {}
    for row, exact in rows.items():
        q = 0
        while all(abs(round_half_away(g * 2 ** (16 + q + 1))) <= (1 << 17) - 1 for g in exact.values()):
            q += 1
        out["Q%d" % row] = q
        for name, g in exact.items():
            out[name] = round_half_away(g * 2 ** (16 + q))
    return out


WINDOW_CODE = {8: 0, 16: 1, 32: 2, 24: 3}  # Newton iterations: index of NEWTON_* in rim_pkg


def pkg_newton(pkg, n_win):
    """Newton constants of window N from rim_pkg; other N (study only) from the formula."""
    idx = WINDOW_CODE.get(n_win)
    if idx is None:
        return newton_constants(n_win)
    return {name: pkg["NEWTON_" + name][idx] for name in ("G00", "G02", "G11", "G20", "G22", "Q0", "Q1", "Q2")}


# FRAMING AND STROBE

def slot(k, rotation):
    return 23 * (k >> 2) + ROTATION_OFFSETS[rotation][k & 3]


def strobe_rotation(arrivals):
    if len(arrivals) < 4:
        return 0, False
    offsets = tuple(a - arrivals[0] for a in arrivals[1:4])
    for rot, off in enumerate(ROTATION_OFFSETS):
        if off[1:] == offsets:
            return rot, True
    return 0, False


@dataclass
class Chirp:
    epoch: int
    number: int                 # accepted chirp count since reset, -1 if early
    accepted: bool
    S: int
    arrivals: list = field(default_factory=list)
    words: list = field(default_factory=list)
    short: bool = False
    closed_at: int = 0          # cycle in which the framing closed the chirp
    rotation: int = 0
    rotation_matched: bool = True
    off_strobe: list = field(default_factory=list)

    @property
    def count(self):
        return len(self.arrivals)


def framing(samples, pkg, epoch=0, cut=None):
    """cut: reset cycle that ends the sample stream of this epoch, None if it runs to its end."""
    gap_max = pkg["GAP_MAX"]
    chirp_len = pkg["CHIRP_LEN"]
    interval = pkg["INTERVAL"]
    chirps = []
    cur = None
    last_s = None
    prev = None
    accepted_count = 0
    for cycle, word in samples:
        if cur is not None and cur.count < chirp_len and cycle - prev > gap_max:
            cur.short = True
            cur.closed_at = prev + gap_max
            cur = None
        if cur is None or cur.count == chirp_len:
            if cur is not None:
                cur.closed_at = prev
            accepted = last_s is None or cycle - last_s >= interval
            cur = Chirp(epoch, accepted_count if accepted else -1, accepted, cycle)
            if accepted:
                last_s = cycle
                accepted_count += 1
            chirps.append(cur)
        cur.arrivals.append(cycle)
        cur.words.append(word)
        prev = cycle
    if cur is not None:
        if cur.count < chirp_len:
            cur.short = cut is None or prev + gap_max < cut
            cur.closed_at = prev + gap_max
        else:
            cur.closed_at = prev
    for ch in chirps:
        ch.rotation, ch.rotation_matched = strobe_rotation(ch.arrivals)
        if ch.accepted:
            ch.off_strobe = [k for k, a in enumerate(ch.arrivals) if a != ch.S + slot(k, ch.rotation)]
    return chirps


# ENVELOPE DETECTOR

@dataclass
class DetectorState:
    floor_q: int = FLOOR_Q_MAX
    reload: bool = False
    reload_value: int = 0


def envelope_detector(chan, cfg, state):
    """chan: list of (I, Q) of one channel over the chirp. Returns in_burst, avg, on events, new state."""
    thr_on, thr_off = cfg["thr_on"], cfg["thr_off"]
    floor_min, shift = cfg["floor_min"], cfg["floor_shift"]
    floor_q = state.reload_value if state.reload else state.floor_q
    window = []
    in_burst = []
    avgs = []
    ons = []
    burst = False
    for n, (i, q) in enumerate(chan):
        m = abs(i) + abs(q)
        window.append(m)
        if len(window) > AVG_LEN:
            window.pop(0)
        avg = sum(window) >> 3
        avgs.append(avg)
        if n >= DET_START:
            floor_eff = max(floor_q >> 4, floor_min)
            if not burst:
                if 16 * avg > floor_eff * thr_on:
                    burst = True
                    ons.append(n)
                else:
                    floor_q += (16 * avg - floor_q) >> shift
                    floor_q = max(0, min(FLOOR_Q_MAX, floor_q))
            elif 16 * avg < floor_eff * thr_off:
                burst = False
        in_burst.append(burst)
    held = len(chan) > DET_START and all(in_burst[DET_START:])
    new_state = DetectorState(floor_q, held, min(FLOOR_Q_MAX, 16 * avgs[-1]) if held else 0)
    return in_burst, avgs, ons, new_state


# MERGE

@dataclass
class Burst:
    n_a: int
    n_b: int
    start: int
    end: int
    closed_at_end: bool
    peak: list
    ref: int

    @property
    def length(self):
        """L, the merged burst [start, end]: blanking and classes."""
        return self.end - self.start + 1

    @property
    def istart(self):
        """Present when detection began (n_a = DET_START): from start, else from n_a - 2."""
        if self.n_a == DET_START:
            return self.start
        return max(self.start, self.n_a - INTF_ONSET)

    @property
    def iend(self):
        return max(self.istart, self.n_b - INTF_TAIL)

    @property
    def ilength(self):
        """Li, the interfered range [istart, iend]: outcome, deadline and engine job."""
        return self.iend - self.istart + 1


def merge(in_bursts, avgs):
    count = len(in_bursts[0])
    merged = [any(ib[n] for ib in in_bursts) for n in range(count)]
    bursts = []
    prev_end = -1
    n = 0
    while n < count:
        if not merged[n]:
            n += 1
            continue
        n_a = n
        while n + 1 < count and merged[n + 1]:
            n += 1
        n_b = n
        peak = [max(avgs[c][n_a:n_b + 1]) for c in range(4)]
        ref = peak.index(max(peak))
        start = max(n_a - 7, prev_end + 1)
        bursts.append(Burst(n_a, n_b, start, n_b, n_b == count - 1, peak, ref))
        prev_end = n_b
        n += 1
    return bursts


# CLASSES

def classes(count, bursts, pkg):
    """Per-sample class: True where the sample is written to the raw buffer as zero."""
    zero = [False] * count
    for j, b in enumerate(bursts):
        if j == 0:
            lo = b.start + pkg["LONG_KEEP"]
        else:
            lo = b.start
        for n in range(lo, b.end + 1):
            zero[n] = True
    return zero


# CANDIDATE OUTCOME

def ready_cycle(chirp, burst, pkg):
    count = chirp.count
    if burst.end + 7 < count:
        return chirp.arrivals[burst.end + 7] + pkg["READY_DELAY"]
    if count == pkg["CHIRP_LEN"]:
        return chirp.arrivals[count - 1] + pkg["READY_DELAY"]
    return chirp.arrivals[count - 1] + pkg["GAP_MAX"] + pkg["READY_DELAY"]


def deadline(chirp, burst, pkg):
    return chirp.S + slot(burst.istart, chirp.rotation) + pkg["LATENCY"] - pkg["DRAIN_LEAD"]


def candidate_outcome(burst, pkg):
    if burst.ilength < pkg["L_MIN"]:
        return "blank_short"
    if burst.ilength > pkg["SEG_LEN"]:
        return "blank_long"
    return "engine"


def long_blank_range(burst, pkg):
    """Samples a blank_long candidate zeroes by its blanking job; the rest were zeroed at fill."""
    return burst.start, min(burst.end, burst.start + pkg["LONG_KEEP"] - 1)


# ACCEPTANCE

@dataclass
class Sequencer:
    reserved: int = None        # R, end of the last reservation
    last_job: dict = None       # last accepted job: T_r, T_s, earliest take


def acceptance(seq, t_r, dline, pkg):
    """Reservation rule of Engine jobs and the deadline. Returns (accepted, T_s)."""
    w_max = pkg["W_MAX"]
    t_s = t_r if seq.reserved is None else max(t_r, seq.reserved)
    fits = t_s + w_max <= dline
    if not fits:
        return False, t_s
    job = seq.last_job
    if job is None or t_r > job["t_s"] + TAKE_MARGIN:
        waiting = False
    elif t_r < job["take_min"]:
        waiting = True
    else:
        raise AmbiguousTiming("job ready at %d while the previous job may or may not have left the slot "
                              "(ready %d, start by %d)" % (t_r, job["t_r"], job["t_s"]))
    if waiting:
        return False, t_s
    eng_min = ENG_MIN_4 * 4 // pkg["LANES"]
    take_min = t_r
    if job is not None:
        take_min = max(t_r, job["take_min"] + eng_min)
    seq.reserved = t_s + w_max
    seq.last_job = {"t_r": t_r, "t_s": t_s, "take_min": take_min}
    return True, t_s


# CONFIGURATION SNAPSHOT

def reset_config(pkg):
    return {
        "thr_on": pkg["THR_ON_RST"],
        "thr_off": pkg["THR_OFF_RST"],
        "floor_min": pkg["FLOOR_MIN_RST"],
        "floor_shift": pkg["FLOOR_SHIFT_RST"],
        "slope": list(pkg["SLOPE_RST"]),
    }


def configuration_snapshot(commits, s_cycle, pkg):
    """Committed set in force at sample 0 in cycle s_cycle; commits is a sorted list of (cycle, cfg)."""
    cfg = reset_config(pkg)
    for t_commit, committed in commits:
        if abs(t_commit - s_cycle) < COMMIT_MARGIN:
            raise AmbiguousTiming("commit near cycle %d is %d cycles from a chirp start at %d"
                                  % (t_commit, abs(t_commit - s_cycle), s_cycle))
        if t_commit < s_cycle:
            cfg = committed
    return cfg


# DECHIRP

def segment_centre(length):
    """Estimation: ctr = (L - 1) >> 1."""
    return (length - 1) >> 1


def dechirp_input(x, start, length, fmt=DECHIRP_12):
    """Dechirp: u[n] = x[start + n] >>> 4 per component for n < L, else 0 (128 points)."""
    sh = fmt.in_shift
    return [(x[start + n][0] >> sh, x[start + n][1] >> sh) if n < length else (0, 0) for n in range(128)]


def dechirp(u_in, slopes, centre, fmt=DECHIRP_12):
    """u_in: 128 dechirp inputs (dechirp_input); centre: ctr. Returns 8 trials of 128 (re, im)."""
    rnd, sh = 1 << (fmt.out_shift - 1), fmt.out_shift
    trials = []
    for k_code in slopes:
        out = []
        for n in range(128):
            phase = (16 * k_code * (n - centre) * (n - centre)) & MASK24
            pc, ps = phasor(phase >> 16, fmt.table)
            ur, ui = u_in[n]
            yr = (ur * pc + ui * ps + rnd) >> sh
            yi = (ui * pc - ur * ps + rnd) >> sh
            if fmt.y_max is not None and max(abs(yr), abs(yi)) > fmt.y_max:
                raise ModelError("dechirp output (%d, %d) beyond the specified bound %d" % (yr, yi, fmt.y_max))
            out.append((wrap(yr, 16), wrap(yi, 16)))
        trials.append(out)
    return trials


def dechirp_phase_recurrence(k_code, centre):
    """The RTL's accumulation of P_t[n]: P[0] = 16*K*ctr^2, F[0] = 16*K*(1 - 2*ctr)."""
    f = (16 * k_code * (1 - 2 * centre)) & MASK24
    p = (16 * k_code * centre * centre) & MASK24
    phases = []
    for _ in range(128):
        phases.append(p)
        p = (p + f) & MASK24
        f = (f + 32 * k_code) & MASK24
    return phases


# FFT

def fft_dif(points):
    a = list(points)
    for s in range(7):
        h = 64 >> s
        for j in range(64):
            p = (j // h) * 2 * h + (j % h)
            q = p + h
            wr, wi = TWIDDLE[(j % h) << s]
            ar, ai = a[p]
            br, bi = a[q]
            a[p] = (wrap((ar + br + 1) >> 1, 16), wrap((ai + bi + 1) >> 1, 16))
            dr, di = ar - br, ai - bi
            a[q] = (wrap((dr * wr - di * wi + (1 << 9)) >> 10, 16), wrap((dr * wi + di * wr + (1 << 9)) >> 10, 16))
    bins = [None] * 128
    for p in range(128):
        bins[bitrev7(p)] = a[p]
    return bins


# PEAK

def peak(spectra):
    best, best_t, best_m = -1, 0, 0
    for t in range(8):
        for m in range(128):
            re_, im_ = spectra[t][m]
            mag = abs(re_) + abs(im_)
            if mag > best:
                best, best_t, best_m = mag, t, m
    return best_t, best_m, best


# WINDOW

def window_length(length):
    """Window: N = 32 if L >= 32, 24 if L >= 24, 16 if L >= 16, else 8."""
    return 32 if length >= 32 else 24 if length >= 24 else 16 if length >= 16 else 8


def window(start, end, m_s, k_c, n_win, origin):
    """origin: sample of zero trial phase, start + ctr. Returns (q, t_c)."""
    if k_c == 0 or m_s == 0:
        q = 0
    else:
        sign = 1 if m_s * k_c > 0 else -1
        q = sign * ((2 * abs(m_s) * 4096 + abs(k_c)) // (2 * abs(k_c)))
    q = max(-T0_CLIP, min(T0_CLIP, q))
    t_c = min(max(origin - q, start + n_win // 2), end - n_win // 2 + 1)
    return q, t_c


# CORDIC

def cordic_vectoring(x, y):
    if x < 0:
        xr, yr, z = -4 * x, -4 * y, 1 << 19
    else:
        xr, yr, z = 4 * x, 4 * y, 0
    for i in range(16):
        d = 1 if yr < 0 else -1
        xr, yr, z = (wrap(xr - d * (yr >> i), CORDIC_W), wrap(yr + d * (xr >> i), CORDIC_W),
                     (z - d * CORDIC_T[i]) & MASK20)
    return ((z + 8) >> 4) & MASK16


def cordic_rotation(p, c_const=28141):
    qd = p >> 14
    z = ((p & 16383) - 8192) * 16
    xr, yr = ((c_const, c_const), (-c_const, c_const), (-c_const, -c_const), (c_const, -c_const))[qd]
    for i in range(16):
        d = 1 if z >= 0 else -1
        xr, yr, z = (wrap(xr - d * (yr >> i), CORDIC_W), wrap(yr + d * (xr >> i), CORDIC_W),
                     wrap(z - d * CORDIC_T[i], CORDIC_W))
    return sat16((xr + 2) >> 2), sat16((yr + 2) >> 2)


# PHASE MODEL INIT

def phase_model_init(k_c, m_s, t_c, origin, theta_tc):
    """origin: start + ctr."""
    c2 = (k_c << 10) & MASK32
    c1 = (k_c * (1 << 11) * (2 * (t_c - origin) - 1) + m_s * (1 << 24)) & MASK32
    c0 = (theta_tc * (1 << 16) - c1 - c2) & MASK32
    return [c0, c1, c2]


def phase_model(c, u):
    return (c[0] + c[1] * u + c[2] * u * u) & MASK32


# NEWTON ITERATIONS

def newton_iterations(c, thetas, us, g, iterations=3):
    c = list(c)
    history = []
    for _ in range(iterations):
        s0 = s1 = s2 = 0
        for theta, u in zip(thetas, us):
            r = signed16(((theta * (1 << 16) - phase_model(c, u) + (1 << 15)) & MASK32) >> 16)
            s0 += r
            s1 += u * r
            s2 += u * u * r
        dc0 = (g["G00"] * s0 + g["G02"] * s2 + (1 << (g["Q0"] - 1))) >> g["Q0"]
        dc1 = (g["G11"] * s1 + (1 << (g["Q1"] - 1))) >> g["Q1"]
        dc2 = (g["G20"] * s0 + g["G22"] * s2 + (1 << (g["Q2"] - 1))) >> g["Q2"]
        c = [(c[0] + dc0) & MASK32, (c[1] + dc1) & MASK32, (c[2] + dc2) & MASK32]
        history.append((s0, s1, s2, dc0, dc1, dc2))
    return c, history


# SYNTHESIS

def synthesis(c, t_c, start, end, c_const=28141):
    out = []
    for n in range(start, end + 1):
        phi = phase_model(c, 2 * (n - t_c) + 1)
        out.append(cordic_rotation(((phi + (1 << 15)) & MASK32) >> 16, c_const))
    return out


# FIT

def fit(x_c, s, start, length):
    """x_c: channel samples indexed by n; s: synthesised chirp for n = start..end."""
    f = length.bit_length() - 1
    f = min(f, 7)
    size = 1 << f
    fs = start + ((length - size) >> 1)
    acc_r = acc_i = 0
    for n in range(fs, fs + size):
        xr, xi = x_c[n]
        sr, si = s[n - start]
        acc_r += xr * sr + xi * si
        acc_i += xi * sr - xr * si
    rnd = 1 << (f + 13)
    return ((acc_r + rnd) >> (f + 14), (acc_i + rnd) >> (f + 14)), fs, size


# SUBTRACTION

def subtraction(x, a, s):
    ar, ai = a
    sr, si = s
    er = (ar * sr - ai * si + (1 << 13)) >> 14
    ei = (ar * si + ai * sr + (1 << 13)) >> 14
    return sat16(x[0] - er), sat16(x[1] - ei)


# ENGINE JOB

def coarse_estimate(x, start, end, slopes, centre=None, fmt=DECHIRP_12):
    """Dechirp, FFT and peak of the reference channel x over the job's [start, end].
    fmt overrides the specification's 12-bit dechirp for the study only."""
    length = end - start + 1
    if centre is None:
        centre = segment_centre(length)
    u_in = dechirp_input(x, start, length, fmt)
    spectra = [fft_dif(trial) for trial in dechirp(u_in, slopes, centre, fmt)]
    t_pk, m_pk, mag = peak(spectra)
    return {"trial": t_pk, "bin": m_pk, "peak_mag": mag, "k_c": slopes[t_pk],
            "m_s": m_pk if m_pk < 64 else m_pk - 128}


def engine_job(stored, start, end, ref, slopes, pkg, n_win=None, c_const=None, coarse=None, centre=None,
               fmt=DECHIRP_12):
    """stored: 4 channels, lists of (I, Q) as in the raw buffer; start, end: the job's range
    (istart, iend of the candidate). Returns residuals over [start, end] and diagnostics.
    n_win, centre and fmt override the specification's N, ctr and dechirp format for the study only."""
    if c_const is None:
        c_const = pkg["CORDIC_C"]
    length = end - start + 1
    if centre is None:
        centre = segment_centre(length)
    x = stored[ref]
    if coarse is None:
        coarse = coarse_estimate(x, start, end, slopes, centre, fmt)
    k_c, m_s = coarse["k_c"], coarse["m_s"]
    if n_win is None:
        n_win = window_length(length)
    q, t_c = window(start, end, m_s, k_c, n_win, start + centre)
    win = list(range(t_c - n_win // 2, t_c + n_win // 2))
    thetas = [cordic_vectoring(*x[n]) for n in win]
    us = [2 * (n - t_c) + 1 for n in win]
    c_init = phase_model_init(k_c, m_s, t_c, start + centre, thetas[n_win // 2])
    c_fin, history = newton_iterations(c_init, thetas, us, pkg_newton(pkg, n_win))
    s = synthesis(c_fin, t_c, start, end, c_const)
    residual = [[None] * length for _ in range(4)]
    amps = []
    for ch in range(4):
        a, fs, size = fit(stored[ch], s, start, length)
        amps.append(a)
        for n in range(start, end + 1):
            residual[ch][n - start] = subtraction(stored[ch][n], a, s[n - start])
    out = dict(coarse)
    out.update({
        "residual": residual, "q": q, "t_c": t_c, "n_win": n_win, "c_init": c_init, "c": c_fin,
        "history": history, "s": s, "amp": amps, "fit_start": fs, "fit_len": size, "ctr": centre,
    })
    return out


# BLANKING

def blanking(out_words, lo, hi):
    for n in range(lo, hi + 1):
        out_words[n] = 0


# STATUS COUNTERS

STATUS_NAMES = ["BURSTS0", "BURSTS1", "BURSTS2", "BURSTS3", "REMOVED", "BLANK_LATER", "BLANK_LONG",
                "BLANK_SHORT", "OVERRUN", "CLOSED_END", "OFF_STROBE", "FRAME_SHORT", "FRAME_EARLY",
                "ENG_LAST", "ENG_MAX", "CHIRPS"]


class Status:
    def __init__(self):
        self.events = {name: [] for name in STATUS_NAMES}

    def add(self, name, lo, hi=None):
        self.events[name].append((lo, lo + 40 if hi is None else hi))

    def value(self, name):
        return min(0xFFFF, len(self.events[name]))

    def settled(self, name, t_read):
        """Events a ring read at core time t_read surely counts (a lower bound of the value)."""
        lo = t_read - STATUS_WINDOW
        return min(0xFFFF, sum(1 for _, e_hi in self.events[name] if e_hi < lo))

    def at(self, name, t_read):
        """Value a ring read at core time t_read returns, or None if it depends on the copy phase."""
        lo = t_read - STATUS_WINDOW
        hi = t_read + STATUS_AFTER
        count = 0
        for e_lo, e_hi in self.events[name]:
            if e_hi < lo:
                count += 1
            elif e_lo <= hi:
                return None
        return min(0xFFFF, count)


# RING

def ring_to_core(ring_cycle):
    return ring_cycle * RING_PERIOD_NS / CORE_PERIOD_NS


def ring_schedule(ops, pkg, reset=None):
    """Ring-domain view: staging writes, commits and read values of staging registers.
    ops: list of (ring_cycle, op, addr, data) or (ring_cycle, op, addr, data, node); a frame whose
    node is not RING_NODE_ID passes unchanged and acts on no register (Register ring).
    Returns commits per epoch and read results."""
    addr_names = {pkg["A_THR"]: "THR", pkg["A_FLOOR_MIN"]: "FLOOR_MIN", pkg["A_FLOOR_SHIFT"]: "FLOOR_SHIFT"}
    for j in range(8):
        addr_names[pkg["A_SLOPE0"] + j] = "SLOPE%d" % j

    def reset_staging():
        cfg = reset_config(pkg)
        st = {"THR": cfg["thr_off"] << 8 | cfg["thr_on"], "FLOOR_MIN": cfg["floor_min"],
              "FLOOR_SHIFT": cfg["floor_shift"]}
        for j in range(8):
            st["SLOPE%d" % j] = cfg["slope"][j] & MASK16
        return st

    staging = reset_staging()
    commits = [[], []]
    reads = []
    epoch = 0
    last = None
    for frame in sorted(ops):
        ring_cycle, op, addr, data = frame[:4]
        node = frame[4] if len(frame) > 4 else pkg["RING_NODE_ID"]
        if last is not None and ring_cycle < last + 5:
            raise ModelError("ring frames at %d and %d overlap" % (last, ring_cycle))
        last = ring_cycle
        t_core = ring_to_core(ring_cycle)
        if reset is not None:
            r_lo = reset[0] - 2 * RING_PERIOD_NS / CORE_PERIOD_NS - 1
            r_hi = reset[0] + reset[1] + 8 * RING_PERIOD_NS / CORE_PERIOD_NS
            if r_lo - 6 * RING_PERIOD_NS / CORE_PERIOD_NS < t_core < r_hi:
                raise AmbiguousTiming("ring frame at ring cycle %d meets the reset" % ring_cycle)
            if t_core >= r_hi and epoch == 0:
                epoch = 1
                staging = reset_staging()
        if node != pkg["RING_NODE_ID"]:
            if op not in (0, 1):
                raise ModelError("frame to node 0x%02x at ring cycle %d: op %d" % (node, ring_cycle, op))
            continue
        if op == 1:
            if addr == pkg["A_APPLY"]:
                if data == 1:
                    t_commit = int(math.ceil(ring_to_core(ring_cycle + 4))) + 8
                    st = staging
                    cfg = {"thr_on": st["THR"] & 0xFF, "thr_off": st["THR"] >> 8, "floor_min": st["FLOOR_MIN"],
                           "floor_shift": st["FLOOR_SHIFT"],
                           "slope": [signed16(st["SLOPE%d" % j]) for j in range(8)]}
                    commits[epoch].append((t_commit, cfg))
            elif addr in addr_names:
                name = addr_names[addr]
                staging[name] = data & (0x7 if name == "FLOOR_SHIFT" else MASK16)
        else:
            if addr == pkg["A_ID"]:
                value = pkg["RIM_ID"]
            elif addr in addr_names:
                value = staging[addr_names[addr]]
            elif pkg["A_STATUS0"] <= addr < pkg["A_STATUS0"] + pkg["N_STATUS"]:
                value = ("status", addr - pkg["A_STATUS0"])
            else:
                value = 0
            reads.append((ring_cycle, op, addr, value, epoch))
    for e in commits:
        for j in range(1, len(e)):
            if e[j][0] - e[j - 1][0] < 20:
                raise ModelError("two commits within 20 core cycles")
    return commits, reads


# OUTPUT SCHEDULE

def output_schedule(chirp, words, pkg):
    """(sample, arrival, cycle, word) of every residual of an accepted chirp."""
    return [(k, chirp.arrivals[k], chirp.S + slot(k, chirp.rotation) + pkg["LATENCY"], words[k])
            for k in range(chirp.count)]


# RUN

@dataclass
class Result:
    outputs: list
    ring: list
    chirps: list
    status: list
    info: list
    end_cycle: int


def process_epoch(samples, commits, pkg, epoch, cut, estimate=True):
    chirps = framing(samples, pkg, epoch, cut)
    status = Status()
    seq = Sequencer()
    det = [DetectorState() for _ in range(4)]
    outputs = []
    info = []
    gap_max = pkg["GAP_MAX"]
    for ch in chirps:
        if ch.short:
            status.add("FRAME_SHORT", ch.closed_at)
        if not ch.accepted:
            status.add("FRAME_EARLY", ch.S)
            continue
        status.add("CHIRPS", ch.S)
        for k in ch.off_strobe:
            status.add("OFF_STROBE", ch.arrivals[k])
        cfg = configuration_snapshot(commits, ch.S, pkg)
        chans = [[unpack_sample(w)[c] for w in ch.words] for c in range(4)]
        in_b, avgs = [], []
        det_in = list(det)
        for c in range(4):
            ib, av, ons, det[c] = envelope_detector(chans[c], cfg, det[c])
            in_b.append(ib)
            avgs.append(av)
            for n in ons:
                status.add("BURSTS%d" % c, ch.arrivals[n])
        bursts = merge(in_b, avgs)
        zero = classes(ch.count, bursts, pkg)
        stored = [[(0, 0) if zero[n] else chans[c][n] for n in range(ch.count)] for c in range(4)]
        words = [0 if zero[n] else ch.words[n] for n in range(ch.count)]
        marks = []
        for ib in in_b:
            runs = []
            for n, on in enumerate(ib):
                if on and (n == 0 or not ib[n - 1]):
                    runs.append([n, n])
                elif on:
                    runs[-1][1] = n
            marks.append(runs)
        entry = {"chirp": ch, "cfg": cfg, "bursts": bursts, "outcome": None, "job": None, "det_in": det_in,
                 "marks": marks}
        for j, b in enumerate(bursts):
            t_close = ch.arrivals[b.n_b + 1] if b.n_b + 1 < ch.count else ch.closed_at
            t_fill = ch.arrivals[min(b.n_b + 8, ch.count - 1)] + gap_max
            if b.closed_at_end:
                status.add("CLOSED_END", ch.arrivals[b.n_b], t_fill + 40)
            if j > 0:
                status.add("BLANK_LATER", ch.arrivals[b.n_b], t_fill + 40)
        if bursts:
            b = bursts[0]
            t_r = ready_cycle(ch, b, pkg)
            outcome = candidate_outcome(b, pkg)
            entry["t_r"] = t_r
            entry["deadline"] = deadline(ch, b, pkg)
            if outcome == "engine":
                accepted, t_s = acceptance(seq, t_r, entry["deadline"], pkg)
                entry["t_s"] = t_s
                outcome = "removed" if accepted else "overrun"
            entry["outcome"] = outcome
            if outcome == "removed":
                status.add("REMOVED", t_r, entry["t_s"] + pkg["W_MAX"] + 40)
                if estimate:
                    job = engine_job(stored, b.istart, b.iend, b.ref, cfg["slope"], pkg)
                    entry["job"] = job
                    for n in range(b.istart, b.iend + 1):
                        words[n] = pack_sample([job["residual"][c][n - b.istart] for c in range(4)])
            elif outcome == "blank_long":
                status.add("BLANK_LONG", ch.arrivals[b.n_b], t_r + 40)
                blanking(words, *long_blank_range(b, pkg))
            else:
                status.add("BLANK_SHORT" if outcome == "blank_short" else "OVERRUN", ch.arrivals[b.n_b], t_r + 40)
                blanking(words, b.start, b.end)
        entry["words"] = words
        entry["stored"] = stored
        info.append(entry)
        for k, arrival, cycle, word in output_schedule(ch, words, pkg):
            outputs.append((ch.number, k, arrival, cycle, word))
    return chirps, status, outputs, info


def simulate(samples, ring_ops=(), reset=None, pkg=None, estimate=True):
    """samples: list of (cycle, word128), ascending. ring_ops: (ring_cycle, op, addr, data).
    reset: (reset_cycle, reset_len) or None. Returns a Result."""
    if pkg is None:
        pkg = parse_pkg()
    ring_ops = list(ring_ops)
    commits, reads = ring_schedule(ring_ops, pkg, reset)
    cycles = [c for c, _ in samples]
    if cycles != sorted(cycles) or len(set(cycles)) != len(cycles):
        raise ModelError("sample cycles must be strictly ascending")
    if reset is None:
        epochs = [(samples, commits[0], None)]
    else:
        r_cycle, r_len = reset
        if r_len < 14:
            raise ModelError("reset_len below 14 core cycles")
        first = r_cycle + r_len + 3
        epochs = [([s for s in samples if s[0] < r_cycle], commits[0], r_cycle),
                  ([s for s in samples if s[0] >= first], commits[1], None)]
        for t_commit, _ in commits[0]:
            if t_commit >= r_cycle - COMMIT_MARGIN:
                raise AmbiguousTiming("commit at %d too close to the reset" % t_commit)
    all_outputs, all_chirps, statuses, all_info = [], [], [], []
    for epoch, (smp, com, cut) in enumerate(epochs):
        chirps, status, outputs, info = process_epoch(smp, com, pkg, epoch, cut, estimate)
        if reset is not None and epoch == 0:
            r_cycle = reset[0]
            for o in outputs:
                if abs(o[3] - r_cycle) <= RESET_OUT_MARGIN:
                    raise AmbiguousTiming("output at %d too close to the reset edge %d" % (o[3], r_cycle))
            outputs = [o for o in outputs if o[3] < r_cycle]
        all_outputs.extend(outputs)
        all_chirps.extend(chirps)
        statuses.append(status)
        all_info.extend(info)
    ring = []
    eng_min = ENG_MIN_4 * 4 // pkg["LANES"]
    for ring_cycle, op, addr, value, epoch in reads:
        t_read = ring_to_core(ring_cycle + 2)
        bound = value
        if isinstance(value, tuple):
            index = value[1]
            name = STATUS_NAMES[index]
            if reset is not None and epoch == 0 and t_read + STATUS_AFTER >= reset[0]:
                raise AmbiguousTiming("status read at ring cycle %d meets the reset" % ring_cycle)
            settled = statuses[epoch].settled("REMOVED" if name in ("ENG_LAST", "ENG_MAX") else name, t_read)
            if name in ("ENG_LAST", "ENG_MAX"):
                bound = eng_min if settled else 0
            else:
                bound = settled
            if reset is not None and epoch == 1 and t_read - STATUS_WINDOW <= reset[0] + reset[1]:
                value = None
            elif name in ("ENG_LAST", "ENG_MAX"):
                value = None
            else:
                value = statuses[epoch].at(name, t_read)
        if op == 0:
            if value is None:
                raise AmbiguousTiming("ring read of 0x%02x at ring cycle %d has no single expected value"
                                      % (addr, ring_cycle))
        else:
            # op 2 and 3 carry a lower bound: engine cycles of a finished job, else settled counts
            value = bound
        ring.append((ring_cycle, op, addr, value))
    frames = [ring_to_core(frame[0] + 8) for frame in ring_ops]
    last = max([o[3] for o in all_outputs] + [ring_to_core(r[0] + 8) for r in ring] + frames + [0])
    end_cycle = int(math.ceil(last)) + 200
    all_outputs.sort(key=lambda o: o[3])
    for a, b in zip(all_outputs, all_outputs[1:]):
        if a[3] == b[3]:
            raise ModelError("two residuals in cycle %d" % a[3])
    return Result(all_outputs, ring, all_chirps, statuses, all_info, end_cycle)


def simulate_resets(samples, ring_ops=(), resets=(), pkg=None, estimate=True):
    """Any number of resets of both domains. resets: (reset_cycle, first) in ascending order, where
    rst_n falls after rising edge reset_cycle and first is the first cycle that accepts a sample.
    A reset of both domains clears every register, so each stretch between resets runs on its own.
    A ring frame belongs to the stretch in which it starts; it must not meet a reset."""
    if pkg is None:
        pkg = parse_pkg()
    ring_ops = list(ring_ops)
    cycles = [c for c, _ in samples]
    if cycles != sorted(cycles) or len(set(cycles)) != len(cycles):
        raise ModelError("sample cycles must be strictly ascending")
    stretches = []
    lo = 0
    for r_cycle, first in resets:
        if first - 3 - r_cycle < 14:
            raise ModelError("reset at %d: first sample at %d is less than 17 cycles later" % (r_cycle, first))
        if r_cycle <= lo:
            raise ModelError("reset at %d before the previous one ends" % r_cycle)
        stretches.append((lo, r_cycle))
        lo = first
    stretches.append((lo, None))
    for (_, r_cycle), (first, _) in zip(stretches, stretches[1:]):
        if any(r_cycle <= c < first for c in cycles):
            raise ModelError("sample while the core is in reset (%d to %d)" % (r_cycle, first))
    eng_min = ENG_MIN_4 * 4 // pkg["LANES"]
    all_outputs, all_chirps, statuses, all_info, ring = [], [], [], [], []
    for epoch, (lo, hi) in enumerate(stretches):
        after = stretches[epoch - 1][1] if epoch else None
        smp = [s for s in samples if s[0] >= lo and (hi is None or s[0] < hi)]
        ops = [f for f in ring_ops if (after is None or ring_to_core(f[0]) > after)
               and (hi is None or ring_to_core(f[0]) < hi)]
        commits, reads = ring_schedule(ops, pkg)
        chirps, status, outputs, info = process_epoch(smp, commits[0], pkg, epoch, hi, estimate)
        if hi is not None:
            for o in outputs:
                if abs(o[3] - hi) <= RESET_OUT_MARGIN:
                    raise AmbiguousTiming("output at %d too close to the reset edge %d" % (o[3], hi))
            outputs = [o for o in outputs if o[3] < hi]
        for ring_cycle, op, addr, value, _ in reads:
            t_read = ring_to_core(ring_cycle + 2)
            bound = value
            if isinstance(value, tuple):
                name = STATUS_NAMES[value[1]]
                if hi is not None and t_read + STATUS_AFTER >= hi:
                    raise AmbiguousTiming("status read at ring cycle %d meets the reset" % ring_cycle)
                eng = name in ("ENG_LAST", "ENG_MAX")
                settled = status.settled("REMOVED" if eng else name, t_read)
                bound = (eng_min if settled else 0) if eng else settled
                value = None if eng else status.at(name, t_read)
            if op == 0:
                if value is None:
                    raise AmbiguousTiming("ring read of 0x%02x at ring cycle %d has no single expected value"
                                          % (addr, ring_cycle))
            else:
                value = bound
            ring.append((ring_cycle, op, addr, value))
        all_outputs.extend(outputs)
        all_chirps.extend(chirps)
        statuses.append(status)
        all_info.extend(info)
    frames = [ring_to_core(frame[0] + 8) for frame in ring_ops]
    last = max([o[3] for o in all_outputs] + [ring_to_core(r[0] + 8) for r in ring] + frames
               + [first for _, first in resets] + [0])
    end_cycle = int(math.ceil(last)) + 200
    all_outputs.sort(key=lambda o: o[3])
    for a, b in zip(all_outputs, all_outputs[1:]):
        if a[3] == b[3]:
            raise ModelError("two residuals in cycle %d" % a[3])
    return Result(all_outputs, ring, all_chirps, statuses, all_info, end_cycle)


# CONSTANTS REPORT

def constants_report(pkg):
    lines = []
    ok = True
    names = ("G00", "G02", "G11", "G20", "G22", "Q0", "Q1", "Q2")
    lines.append("NEWTON CONSTANTS (G scaled by 2^(16+Q); Q largest with every |G| <= 2^17-1)")
    lines.append("%4s %4s %8s %8s %8s %8s %8s %4s %4s %4s  %s" % (("code", "N") + names + ("rim_pkg",)))
    for name in names:
        if len(pkg.get("NEWTON_" + name, ())) != len(WINDOW_CODE):
            ok = False
            lines.append("  rim_pkg NEWTON_%s has %d entries, expected %d (one per window code)"
                         % (name, len(pkg.get("NEWTON_" + name, ())), len(WINDOW_CODE)))
    for n_win, idx in sorted(WINDOW_CODE.items(), key=lambda item: item[1]):
        g = newton_constants(n_win)
        have = [pkg["NEWTON_" + name][idx] if idx < len(pkg.get("NEWTON_" + name, ())) else None
                for name in names]
        same = have == [g[name] for name in names]
        ok = ok and same
        lines.append("%4d %4d %8d %8d %8d %8d %8d %4d %4d %4d  %s" % ((idx, n_win) + tuple(g[n] for n in names)
                                                                      + ("match" if same else "DIFFERS",)))
        if not same:
            lines.append("          rim_pkg: " + " ".join("%s=%s" % (n, v) for n, v in zip(names, have)))
    for n_win in (48,):
        g = newton_constants(n_win)
        lines.append("%4s %4d %8d %8d %8d %8d %8d %4d %4d %4d  (model only)"
                     % (("-", n_win) + tuple(g[n] for n in names)))
    lines.append("")
    lines.append("TWIDDLES m: wr wi")
    for m in range(0, 64, 8):
        lines.append("  " + "  ".join("%2d:%4d,%4d" % (k, *TWIDDLE[k]) for k in range(m, m + 8)))
    lines.append("")
    lines.append("PHASOR Q[j] = round(2047*sin(2*pi*j/256)), j = 0..64 (12-bit signed; dechirp u = x >>> 4, "
                 "y = (u*P + 2^7) >>> 8)")
    for j in range(0, 65, 8):
        lines.append("  %2d: " % j + " ".join("%5d" % v for v in PHASOR_Q[j:j + 8]))
    ties = ["Q[%d] = %d (exact %.6f)" % (j, PHASOR_Q[j], 2047 * math.sin(2 * math.pi * j / 256))
            for j in range(65) if abs(abs(2047 * math.sin(2 * math.pi * j / 256)) % 1 - 0.5) < 1e-3]
    if ties:
        lines.append("  within 0.001 of a rounding tie: " + ", ".join(ties))
    lines.append("")
    lines.append("CORDIC T[i], i = 0..15 (2^-20 turn)")
    lines.append("  " + " ".join("%d" % v for v in CORDIC_T))
    lines.append("")
    rot = pkg.get("ROT_OFF")
    same = rot is None or [tuple(r) for r in rot] == [tuple(r) for r in ROTATION_OFFSETS]
    ok = ok and same
    lines.append("STROBE OFFSETS OFF[rotation][0..3]: " + "  ".join(
        "%d: %s" % (r, ",".join(str(v) for v in off)) for r, off in enumerate(ROTATION_OFFSETS))
        + ("" if rot is None else "  rim_pkg ROT_OFF %s" % ("match" if same else "DIFFERS %s" % rot)))
    for name, value in (("INTF_ONSET", INTF_ONSET), ("INTF_TAIL", INTF_TAIL), ("DET_START", DET_START)):
        if name in pkg and pkg[name] != value:
            ok = False
            lines.append("rim_pkg %s = %d DIFFERS from the specification's %d" % (name, pkg[name], value))
    lines.append("")
    lines.append("RIM_PKG")
    for lanes in (4, 2):
        p = parse_pkg(lanes=lanes)
        lines.append("  lanes %d: W_MAX %d READY_DELAY %d DRAIN_LEAD %d GAP_MAX %d LATENCY %d INTERVAL %d "
                     "SEG_LEN %d L_MIN %d LONG_KEEP %d CORDIC_C %d"
                     % (lanes, p["W_MAX"], p["READY_DELAY"], p["DRAIN_LEAD"], p["GAP_MAX"], p["LATENCY"],
                        p["INTERVAL"], p["SEG_LEN"], p["L_MIN"], p["LONG_KEEP"], p["CORDIC_C"]))
    return ok, "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Potomac-RIM reference model")
    parser.add_argument("--constants", action="store_true", help="print the derived tables and check rim_pkg")
    parser.add_argument("--lanes", type=int, default=4, choices=(2, 4))
    args = parser.parse_args(argv)
    pkg = parse_pkg(lanes=args.lanes)
    if args.constants:
        ok, text = constants_report(pkg)
        print(text)
        if not ok:
            print("ERROR: rim_pkg NEWTON_*, ROT_OFF, INTF_* or DET_START differ from the model", file=sys.stderr)
            return 1
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
