#!/usr/bin/env python3
"""Amplitude fit and subtraction of the specification (Estimation) and the vectors of the rim_cmac bench."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cordic"))
import cordic_ref  # noqa: E402  s[n] is a CORDIC rotation output (specification, Synthesis and fit)

AMP_W = 18
S_MAX = 16387      # largest |s_re|, |s_im| of the CORDIC rotation over all phases (rim_pkg CMAC_S_MAX)
S_SUM_MAX = 23172  # largest |s_re + s_im|, |s_re - s_im| (rim_pkg CMAC_S_SUM_MAX)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


# Complex values are (re, im) tuples of Python integers, so every sum is exact.

def fit(samples, f):
    """samples: F tuples (x, s) of one channel. Returns a in units of 2^-14."""
    acc_re = acc_im = 0
    for (xr, xi), (sr, si) in samples:
        acc_re += xr * sr + xi * si
        acc_im += xi * sr - xr * si
    re = (acc_re + 2 ** (f + 13)) >> (f + 14)
    im = (acc_im + 2 ** (f + 13)) >> (f + 14)
    return signed(re, AMP_W), signed(im, AMP_W)


def subtract(x, a, s):
    (xr, xi), (ar, ai), (sr, si) = x, a, s
    est_re = (ar * sr - ai * si + 2 ** 13) >> 14
    est_im = (ar * si + ai * sr + 2 ** 13) >> 14
    return sat16(xr - est_re), sat16(xi - est_im)


def cint(re, im):
    return (int(re), int(im))


def pack(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def phasor(phase):
    """s for a phase in turns, as the CORDIC gives it for the 16-bit phase."""
    return cordic_ref.rotation(round(phase * 65536) & 0xFFFF)


def rand_c(rng, scale=32768):
    return cint(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1))


def rand_s(rng):
    return cordic_ref.rotation(rng.randint(0, 0xFFFF))


def in_range(s):
    sr, si = s
    return max(abs(sr), abs(si)) <= S_MAX and max(abs(sr + si), abs(sr - si)) <= S_SUM_MAX


# CORDIC outputs at the ends of the range: (16387, -12), (-16386, -9), (11666, 11505),
# (-11688, -11482), (11504, -11668), (-11505, 11667)
S_EDGE = [cordic_ref.rotation(p) for p in (65529, 32775, 8119, 40867, 57270, 24503)]


# JOBS
# A job is (f, fit samples [n][ch] of (x, s), subtraction samples [n][ch] of (x, s)).

def job_chirp(rng, f, length):
    amps = [cint(rng.randint(-30000, 30000), rng.randint(-30000, 30000)) for _ in range(4)]
    slope = rng.uniform(-0.02, 0.02)
    s_all = [phasor(slope / 2 * n * n + 0.1 * n) for n in range(length)]
    x_all = []
    for n in range(length):
        row = []
        for ch in range(4):
            (ar, ai), (sr, si) = amps[ch], s_all[n]
            ideal_re = (ar * sr - ai * si) / 16384 + rng.gauss(0, 40)
            ideal_im = (ar * si + ai * sr) / 16384 + rng.gauss(0, 40)
            noisy = cint(max(-32768, min(32767, round(ideal_re))), max(-32768, min(32767, round(ideal_im))))
            row.append((noisy, s_all[n]))
        x_all.append(row)
    start = (length - (1 << f)) >> 1
    return f, x_all[start:start + (1 << f)], x_all


def job_random(rng, f, length):
    fit_rows = [[(rand_c(rng), rand_s(rng)) for _ in range(4)] for _ in range(1 << f)]
    sub_rows = [[(rand_c(rng), rand_s(rng)) for _ in range(4)] for _ in range(length)]
    return f, fit_rows, sub_rows


def job_saturate(rng, f):
    """Amplitudes near full scale, then x of the opposite sign: residuals clip both ways."""
    unit = cint(16384, 0)
    fit_rows = [[(cint(32767, -32768), unit), (cint(-32768, 32767), unit),
                 (cint(32767, 32767), cint(0, 16384)), (cint(-32768, -32768), cint(0, -16384))]
                for _ in range(1 << f)]
    sub_rows = []
    for s in [cint(16384, 0), cint(-16384, 0), cint(0, 16384), cint(0, -16384)] + S_EDGE:
        for x in (cint(32767, 32767), cint(-32768, -32768), cint(32767, -32768), cint(0, 0)):
            sub_rows.append([(x, s) for _ in range(4)])
    return f, fit_rows, sub_rows


def job_full_scale(f):
    """Accumulator magnitudes near the largest for s in range, 32768 * 23172 * 2^f per component,
    of both signs, so amplitudes near +-46,344; then the largest estimates."""
    x_min, x_max = cint(-32768, -32768), cint(32767, 32767)
    s_pp, s_mm, s_mp = S_EDGE[2], S_EDGE[3], S_EDGE[5]
    # re = xr*sr + xi*si, im = xi*sr - xr*si
    fit_rows = [[(x_min, s_mm), (x_min, s_pp), (cint(-32768, 32767), s_mp), (cint(32767, -32768), s_mp)]
                for _ in range(1 << f)]
    sub_rows = [[(x, s) for _ in range(4)] for s in S_EDGE for x in (x_min, x_max, cint(0, 0))]
    return f, fit_rows, sub_rows


def job_exact():
    """Amplitudes 1.0, j and 0.5 give exact estimates: residuals on both saturation limits and on
    rounding ties of the estimate; one channel fits on an amplitude rounding tie."""
    one, half = cint(16384, 0), cint(8192, 0)
    fit_rows = [[(one, one), (cint(0, 16384), one), (half, one), (cint(1, 0), cint(8192, 0))]]
    sub_rows = []
    for x, s in ((cint(32767, 32767), cint(0, 0)), (cint(32767, 32767), cint(-1, -1)),
                 (cint(-16385, -16385), cint(16384, 0)), (cint(16384, 16384), cint(-16384, 0)),
                 (cint(-32768, -32768), cint(0, 0)),
                 (cint(-32768, -32768), cint(1, 1)), (cint(0, 0), cint(1, 0)), (cint(0, 0), cint(-1, 0)),
                 (cint(0, 0), cint(0, 1)), (cint(0, 0), cint(0, -1)), (cint(0, 0), cint(3, -3)),
                 (cint(0, 0), cint(16384, 0)), (cint(5, -7), cint(-11586, 11586))):
        sub_rows.append([(x, s)] * 4)
    return 0, fit_rows, sub_rows


def job_list(rng):
    jobs = [job_chirp(rng, 7, 128), job_chirp(rng, 3, 8)]
    for f in range(8):
        jobs.append(job_chirp(rng, f, rng.randint(1 << f, min(128, (2 << f) - 1))))
        jobs.append(job_random(rng, f, rng.randint(1, 32)))
    jobs.append(job_saturate(rng, 7))
    jobs.append(job_saturate(rng, 2))
    jobs.append(job_full_scale(7))
    jobs.append(job_full_scale(0))
    jobs.append(job_exact())
    for _ in range(8):
        f = rng.randint(0, 7)
        jobs.append(job_chirp(rng, f, rng.randint(1 << f, min(128, (2 << f) - 1))))
    return jobs


def write_vectors(outdir, seed):
    rng = random.Random(seed)
    jobs = job_list(rng)
    ops = [f"{len(jobs):021x}"]
    res = []
    n_res = 0
    n_high = n_low = 0
    for index, (f, fit_rows, sub_rows) in enumerate(jobs):
        # the first two jobs run without gaps, for the cycle count
        ideal = index < 2
        clr_with_op = 0 if ideal else rng.randint(0, 1)
        amp_with_op = 1 if ideal else rng.randint(0, 1)
        # header: 1 f[2:0] n_fit[8:0] n_sub[9:0] clr_with_op amp_with_op
        head = (1 << 80) | (f << 24) | (len(fit_rows) * 4 << 12) | (len(sub_rows) * 4 << 2) \
            | (clr_with_op << 1) | amp_with_op
        ops.append(f"{head:021x}")
        if not all(in_range(s) for rows in (fit_rows, sub_rows) for row in rows for _, s in row):
            raise ValueError(f"job {index}: s outside the CORDIC rotation range")
        amps = [fit([row[ch] for row in fit_rows], f) for ch in range(4)]
        for rows, sub in ((fit_rows, 0), (sub_rows, 1)):
            for n, row in enumerate(rows):
                for ch in range(4):
                    x, s = row[ch]
                    gap = 0 if ideal or rng.random() < 0.8 else rng.randint(1, 3)
                    # op: 0 gap[1:0] sub ch[1:0] n[7:0] x[31:0] s[31:0]
                    word = (gap << 78) | (sub << 77) | (ch << 75) | (n << 64) | (pack(x) << 32) | pack(s)
                    ops.append(f"{word:021x}")
                    if sub:
                        re, im = subtract(x, amps[ch], s)
                        n_high += (re == 32767) + (im == 32767)
                        n_low += (re == -32768) + (im == -32768)
                        res.append(f"{(index << 48) | (n << 40) | (ch << 32) | ((im & 0xFFFF) << 16) | (re & 0xFFFF):016x}")
                        n_res += 1
    with open(f"{outdir}/ops.hex", "w") as handle:
        handle.write("\n".join(ops) + "\n")
    with open(f"{outdir}/res.hex", "w") as handle:
        handle.write(f"{n_res:016x}\n" + "\n".join(res) + "\n")
    print(f"cmac_ref: {len(jobs)} jobs, {n_res} residuals ({n_high} components at +32767, "
          f"{n_low} at -32768), seed {seed}")


if __name__ == "__main__":
    write_vectors(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 1)
