#!/usr/bin/env python3
"""Window, Newton iterations and NCO of the specification (Estimation) and the vectors of the rim_newton bench."""

import math
import random
import sys
from fractions import Fraction

M32 = (1 << 32) - 1
Q0 = {8: 2, 16: 3, 24: 4, 32: 4}
Q1 = {8: 8, 16: 11, 24: 13, 32: 14}
Q2 = {8: 7, 16: 11, 24: 12, 32: 14}
LEN_CODE = {8: 0, 16: 1, 32: 2, 24: 3}


def round_half_away(value):
    sign = -1 if value < 0 else 1
    return sign * math.floor(abs(value) + Fraction(1, 2))


def constants(n):
    """G00, G02, G11, G20, G22 of the inverse normal matrix over the window of n samples."""
    us = [2 * i - n + 1 for i in range(n)]
    a = sum(u * u for u in us)
    b = sum(u ** 4 for u in us)
    d = n * b - a * a
    return (round_half_away(Fraction(b, d) * 2 ** (16 + Q0[n])),
            round_half_away(Fraction(-a, d) * 2 ** (16 + Q0[n])),
            round_half_away(Fraction(1, a) * 2 ** (16 + Q1[n])),
            round_half_away(Fraction(-a, d) * 2 ** (16 + Q2[n])),
            round_half_away(Fraction(n, d) * 2 ** (16 + Q2[n])))


G = {n: constants(n) for n in (8, 16, 24, 32)}


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sign(value):
    return (value > 0) - (value < 0)


def window(seg_start, seg_end, peak_bin, slope):
    length = seg_end - seg_start + 1
    n = 32 if length >= 32 else 24 if length >= 24 else 16 if length >= 16 else 8
    ctr = (length - 1) >> 1
    m_s = peak_bin if peak_bin < 64 else peak_bin - 128
    if slope == 0:
        q = 0
    else:
        q = sign(m_s * slope) * ((2 * abs(m_s) * 4096 + abs(slope)) // (2 * abs(slope)))
    q = max(-1024, min(1024, q))
    t_c = min(max(seg_start + ctr - q, seg_start + n // 2), seg_end - n // 2 + 1)
    return n, ctr, m_s, q, t_c


def phase(c, u):
    return (c[0] + c[1] * u + c[2] * u * u) & M32


def newton(seg_start, seg_end, peak_bin, slope, theta):
    """theta: 512 angles, 2^-16 turn. Returns the window, the NCO start values and the trace."""
    n, ctr, m_s, q, t_c = window(seg_start, seg_end, peak_bin, slope)
    c2 = (slope * 2 ** 10) & M32
    c1 = (slope * 2 ** 11 * (2 * (t_c - seg_start - ctr) - 1) + m_s * 2 ** 24) & M32
    c0 = (theta[t_c] * 2 ** 16 - c1 - c2) & M32
    c = [c0, c1, c2]
    g00, g02, g11, g20, g22 = G[n]
    trace = [list(c)]
    for _ in range(3):
        s0 = s1 = s2 = 0
        for i in range(n):
            sample = t_c - n // 2 + i
            u = 2 * (sample - t_c) + 1
            r = signed16((((theta[sample] << 16) - phase(c, u) + 2 ** 15) & M32) >> 16)
            s0 += r
            s1 += u * r
            s2 += u * u * r
        dc0 = (g00 * s0 + g02 * s2 + 2 ** (Q0[n] - 1)) >> Q0[n]
        dc1 = (g11 * s1 + 2 ** (Q1[n] - 1)) >> Q1[n]
        dc2 = (g20 * s0 + g22 * s2 + 2 ** (Q2[n] - 1)) >> Q2[n]
        c = [(c[0] + dc0) & M32, (c[1] + dc1) & M32, (c[2] + dc2) & M32]
        trace.append(list(c))
    u_s = 2 * (seg_start - t_c) + 1
    phi_s = phase(c, u_s)
    dphi_s = (2 * c[1] + c[2] * (4 * u_s + 4)) & M32
    ddphi = (8 * c[2]) & M32
    nco = [((phase(c, 2 * (k - t_c) + 1) + 2 ** 15) >> 16) & 0xFFFF for k in range(seg_start, seg_end + 1)]
    return {"n": n, "t_c": t_c, "q": q, "win_start": t_c - n // 2, "phi_s": phi_s, "dphi_s": dphi_s,
            "ddphi": ddphi, "nco": nco, "trace": trace}


# JOBS

def chirp_theta(rng, slope_true, t0, phase0, noise):
    """Angles of exp(j*2*pi*(k/2*(n - t0)^2 + phase0)), k = slope_true * 2^-19, plus noise."""
    k = slope_true * 2.0 ** -19
    theta = []
    for sample in range(512):
        turns = k / 2 * (sample - t0) ** 2 + phase0 + rng.gauss(0.0, noise)
        theta.append(int(math.floor(turns * 65536 + 0.5)) & 0xFFFF)
    return theta


def chirp_job(rng, length, slope_true=None, noise=0.01, slope_error=0.05):
    seg_start = rng.randint(0, 511 - length + 1)
    seg_end = seg_start + length - 1
    if slope_true is None:
        # the interferer stays inside the band, |k * (n - t0)| < 0.5, over the whole burst
        slope_max = min(12000, int(2 ** 18 / (0.75 * length)))
        slope_true = rng.choice([-1, 1]) * rng.randint(slope_max // 4, slope_max)
    slope_coarse = int(round(slope_true * (1 + rng.uniform(-slope_error, slope_error))))
    ctr = (length - 1) >> 1
    t0 = seg_start + ctr + rng.uniform(-length / 4, length / 4)
    m_s = int(round(slope_coarse * (seg_start + ctr - t0) / 4096))
    m_s = max(-64, min(63, m_s))
    theta = chirp_theta(rng, slope_true, t0, rng.random(), noise)
    return {"seg_start": seg_start, "seg_end": seg_end, "peak_bin": m_s & 127, "slope": slope_coarse,
            "theta": theta, "truth": (slope_true, t0)}


def random_job(rng, length=None, seg_start=None, peak_bin=None, slope=None):
    if length is None:
        length = rng.randint(8, 128)
    if seg_start is None:
        seg_start = rng.randint(0, 511 - length + 1)
    if peak_bin is None:
        peak_bin = rng.randint(0, 127)
    if slope is None:
        slope = rng.randint(-32768, 32767)
    theta = [rng.randint(0, 0xFFFF) for _ in range(512)]
    return {"seg_start": seg_start, "seg_end": seg_start + length - 1, "peak_bin": peak_bin,
            "slope": slope, "theta": theta, "truth": None}


def job_list(rng):
    # the first three run with an ideal engine, for the cycle count at N = 32, 16, 8
    jobs = [chirp_job(rng, 128), chirp_job(rng, 16), chirp_job(rng, 8)]
    # synthetic chirps over every window size
    for length in (8, 11, 15, 16, 23, 24, 27, 31, 32, 47, 64, 100, 128):
        jobs.append(chirp_job(rng, length))
    for _ in range(12):
        jobs.append(chirp_job(rng, rng.randint(8, 128)))
    jobs.append(chirp_job(rng, 64, slope_true=-4096))
    jobs.append(chirp_job(rng, 24, slope_true=11585))
    # K_c = 0, extreme slopes and bins, division clipped at +-1024
    for peak_bin in (0, 1, 63, 64, 127):
        jobs.append(random_job(rng, length=48, peak_bin=peak_bin, slope=0))
    for slope, peak_bin in ((1, 63), (1, 64), (-1, 63), (-1, 64), (-32768, 64), (-32768, 63), (32767, 64),
                            (32767, 1), (-32768, 1), (2, 127), (-3, 5), (4096, 16), (-4096, 16), (4096, 112),
                            (1, 1), (1, 2), (2, 1), (3, 1), (4, 1), (5, 1), (-4, 1), (4, 127), (8, 2), (-8, 126)):
        jobs.append(random_job(rng, peak_bin=peak_bin, slope=slope))
    # exact divisions, q = 5, -13, -13, with the centre inside the window range
    jobs.append(random_job(rng, length=128, seg_start=100, peak_bin=9, slope=8192))
    jobs.append(random_job(rng, length=128, seg_start=100, peak_bin=128 - 25, slope=8192))
    jobs.append(random_job(rng, length=128, seg_start=100, peak_bin=25, slope=-8192))
    # window clamped at the start and at the end of the burst
    jobs.append(random_job(rng, length=100, seg_start=200, peak_bin=10, slope=300))     # q = 137
    jobs.append(random_job(rng, length=100, seg_start=200, peak_bin=118, slope=300))    # q = -137
    jobs.append(random_job(rng, length=8, seg_start=0, peak_bin=127, slope=-5))
    jobs.append(random_job(rng, length=128, seg_start=384, peak_bin=3, slope=-9000))
    jobs.append(random_job(rng, length=128, seg_start=0, peak_bin=60, slope=-20000))
    jobs.append(random_job(rng, length=32, seg_start=480, peak_bin=1, slope=100))
    # random jobs
    for _ in range(60):
        jobs.append(random_job(rng))
    return jobs


def write_jobs(outdir, seed):
    rng = random.Random(seed)
    jobs = job_list(rng)
    words = [len(jobs)]
    worst = 0.0
    for index, job in enumerate(jobs):
        result = newton(job["seg_start"], job["seg_end"], job["peak_bin"], job["slope"], job["theta"])
        length = job["seg_end"] - job["seg_start"] + 1
        # the first jobs run with an ideal engine, for the cycle count
        if index < 3:
            c0_delay, th_delay, gaps = 0, 0, 0
        else:
            c0_delay, th_delay, gaps = rng.randint(0, 40), rng.randint(0, 6), rng.randint(0, 1)
        words.append((job["seg_start"] << 55) | (job["seg_end"] << 46) | (job["peak_bin"] << 39)
                     | ((job["slope"] & 0xFFFF) << 23) | (c0_delay << 15) | (th_delay << 11) | (gaps << 10))
        words.append((result["win_start"] << 55) | (LEN_CODE[result["n"]] << 53)
                     | (result["n"] << 47) | (length << 38) | (result["t_c"] << 29))
        words.append((result["phi_s"] << 32) | result["dphi_s"])
        words.append((result["ddphi"] << 32) | job["theta"][result["t_c"]])
        for i in range(result["n"]):
            words.append(job["theta"][result["win_start"] + i])
        words.extend(result["nco"])
        if job["truth"] is not None:
            worst = max(worst, fit_error(job, result))
    tests = nco_tests(rng)
    words.append(len(tests))
    for phi, dphi, ddphi, steps in tests:
        words.append((phi << 32) | dphi)
        words.append((ddphi << 32) | steps)
        words.extend(nco_phases(phi, dphi, ddphi, steps))
    with open(f"{outdir}/jobs.hex", "w") as handle:
        handle.write("\n".join(f"{word:016x}" for word in words) + "\n")
    print(f"newton_ref: {len(jobs)} jobs, seed {seed}, worst phase error of the synthetic chirps "
          f"over their window {worst:.4f} turn")


def nco_phases(phi, dphi, ddphi, steps):
    """Rounded phase after the load and after each step, from the closed form."""
    return [(((phi + k * dphi + k * (k - 1) // 2 * ddphi) & M32) + 2 ** 15 >> 16) & 0xFFFF
            for k in range(steps + 1)]


def nco_tests(rng):
    """NCO loads outside the Newton jobs: rounding ties, wrap-around and random values."""
    tests = [(0x12348000, 0x00010000, 0, 20), (0x00008000, 0xFFFF0000, 0, 20),
             (0xFFFF8000, 0x00000000, 0x00020000, 30), (0x7FFF7FFF, 0x00000001, 0xFFFFFFFF, 30),
             (0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 128), (0x80000000, 0x7FFFFFFF, 0x80000000, 64)]
    for _ in range(20):
        tests.append((rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32), rng.randint(1, 128)))
    return tests


def fit_error(job, result):
    """Largest phase error (turns) of the refined model over the fit window, noise included."""
    c = result["trace"][-1]
    error = 0.0
    for i in range(result["n"]):
        sample = result["win_start"] + i
        u = 2 * (sample - result["t_c"]) + 1
        diff = ((job["theta"][sample] << 16) - phase(c, u)) & M32
        diff = diff - (1 << 32) if diff & (1 << 31) else diff
        error = max(error, abs(diff) / 2.0 ** 32)
    return error


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--constants":
        for n in (8, 16, 24, 32):
            print(n, G[n])
    else:
        write_jobs(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 1)
