#!/usr/bin/env python3

import argparse
import math
import os
import random

SEGMENT = 128
TRIALS = 8

# case record layout in cases.hex, one 64-bit word per line
CASE_WORDS = 1163
OFS_SLOPE = 0
OFS_LEN = 8
OFS_FLAGS = 9
OFS_X = 10
OFS_EXP = OFS_X + SEGMENT
OFS_PEAK = OFS_EXP + TRIALS * SEGMENT

RESET_GRID = [4096, 5793, 8192, 11585, -4096, -5793, -8192, -11585]


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits16(value):
    return -32768 <= value <= 32767


# DECHIRP
# Q[j] = round(2047 sin(2 pi j / 256)), 12-bit signed
QUARTER = [round_away(2047.0 * math.sin(2.0 * math.pi * j / 256.0)) for j in range(65)]


def phasor(i):
    q = i >> 6
    j = i & 63
    if q == 0:
        return QUARTER[64 - j], QUARTER[j]
    if q == 1:
        return -QUARTER[j], QUARTER[64 - j]
    if q == 2:
        return -QUARTER[64 - j], -QUARTER[j]
    return QUARTER[j], -QUARTER[64 - j]


def dechirp(x, length, slope):
    ctr = (length - 1) >> 1
    out = []
    for n in range(SEGMENT):
        phase = (16 * slope * (n - ctr) * (n - ctr)) % (1 << 24)
        pc, ps = phasor(phase >> 16)
        # u = x >>> 4 per component (Python >> is arithmetic), zero for n >= L
        ur, ui = (x[n][0] >> 4, x[n][1] >> 4) if n < length else (0, 0)
        yr = (ur * pc + ui * ps + (1 << 7)) >> 8
        yi = (ui * pc - ur * ps + (1 << 7)) >> 8
        if not (abs(yr) < 23200 and abs(yi) < 23200):
            raise ValueError(f"dechirp output beyond the specification bound 23,200 at n={n}")
        out.append((yr, yi))
    return out


# FFT
TWIDDLE = [(round_away(511.0 * math.cos(2.0 * math.pi * m / 128.0)),
            -round_away(511.0 * math.sin(2.0 * math.pi * m / 128.0))) for m in range(64)]


def fft(values):
    data = list(values)
    for s in range(7):
        h = 64 >> s
        for j in range(64):
            p = (j // h) * 2 * h + (j % h)
            q = p + h
            wr, wi = TWIDDLE[(j % h) << s]
            ar, ai = data[p]
            br, bi = data[q]
            na = ((ar + br + 1) >> 1, (ai + bi + 1) >> 1)
            dr = ar - br
            di = ai - bi
            nb = ((dr * wr - di * wi + (1 << 9)) >> 10, (dr * wi + di * wr + (1 << 9)) >> 10)
            if not all(fits16(v) for v in na + nb):
                raise ValueError(f"butterfly result out of 16 bits at stage {s}, butterfly {j}")
            data[p] = na
            data[q] = nb
    return data


def bitrev7(n):
    return int(f"{n:07b}"[::-1], 2)


# PEAK
def peak(spectra):
    best = None
    for t in range(TRIALS):
        for p in range(SEGMENT):
            re, im = spectra[t][p]
            mag = abs(re) + abs(im)
            key = t * 128 + bitrev7(p)
            if best is None or mag > best[0] or (mag == best[0] and key < best[1]):
                best = (mag, key)
    return best


# BANK MAPPING
def bank_of(t, n):
    return 2 * ((t >> 1) & 1) + ((bin(n).count("1") & 1) ^ (t & 1))


def addr_of(t, n):
    return (((t >> 2) & 1) << 7) | ((t & 1) << 6) | (n >> 1)


def word(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


# CASES
def full_scale(rng):
    return (rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))


def random_sample(rng):
    return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))


def interferer(rng, slope, amplitude):
    # chirp exp(j 2 pi (k (n - n0)^2 / 2 + f0 n)) plus noise
    k = slope * 2.0 ** -19
    n0 = rng.uniform(-40.0, 40.0)
    f0 = rng.uniform(-0.4, 0.4)
    samples = []
    for n in range(SEGMENT):
        angle = 2.0 * math.pi * (k * (n - n0) ** 2 / 2.0 + f0 * n)
        re = amplitude * math.cos(angle) + rng.gauss(0.0, 200.0)
        im = amplitude * math.sin(angle) + rng.gauss(0.0, 200.0)
        samples.append((max(-32768, min(32767, round(re))), max(-32768, min(32767, round(im)))))
    return samples


def make_cases(rng, count):
    cases = []
    # fixed corner cases first
    cases.append(("reset grid, random samples", RESET_GRID, 128, [random_sample(rng) for _ in range(SEGMENT)], 0))
    cases.append(("reset grid, full scale", RESET_GRID, 128, [full_scale(rng) for _ in range(SEGMENT)], 0))
    cases.append(("corner slopes, full scale", [-32768, 32767, 0, 1, -1, 16384, -16384, 12345], 128,
                  [full_scale(rng) for _ in range(SEGMENT)], 0))
    cases.append(("equal slopes, tie across trials", [rng.randint(-32768, 32767)] * 8, 100,
                  [random_sample(rng) for _ in range(SEGMENT)], 0))
    cases.append(("zero samples, tie on key 0", RESET_GRID, 128, [(0, 0)] * SEGMENT, 0))
    cases.append(("constant sample, zero slopes", [0] * 8, 128, [(-32768, -32768)] * SEGMENT, 0))
    cases.append(("shortest segment", RESET_GRID, 8, [full_scale(rng) for _ in range(SEGMENT)], 1))
    cases.append(("interferer on grid slope 2", RESET_GRID, 128, interferer(rng, RESET_GRID[2], 20000.0), 0))
    cases.append(("interferer on grid slope 7", RESET_GRID, 96, interferer(rng, RESET_GRID[7], 12000.0), 1))
    while len(cases) < count:
        index = len(cases)
        grid = [rng.randint(-32768, 32767) for _ in range(TRIALS)]
        length = rng.randint(8, 128)
        mode = index % 3
        if mode == 0:
            x = [random_sample(rng) for _ in range(SEGMENT)]
        elif mode == 1:
            x = [full_scale(rng) if rng.random() < 0.5 else random_sample(rng) for _ in range(SEGMENT)]
        else:
            x = interferer(rng, grid[rng.randrange(TRIALS)], rng.uniform(2000.0, 23000.0))
        cases.append((f"random grid {index}", grid, length, x, int(index % 4 == 1)))
    return cases[:count]


def main():
    parser = argparse.ArgumentParser(description="dechirp and FFT unit bench vectors")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=24)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = make_cases(rng, args.cases)
    os.makedirs(args.out, exist_ok=True)
    lines = [f"{len(cases):016x}"]
    with open(os.path.join(args.out, "cases.txt"), "w") as names:
        for number, (name, grid, length, x, flags) in enumerate(cases):
            record = [0] * CASE_WORDS
            for t in range(TRIALS):
                record[OFS_SLOPE + t] = grid[t] & 0xFFFF
            record[OFS_LEN] = length
            record[OFS_FLAGS] = flags
            for n in range(SEGMENT):
                record[OFS_X + n] = word(*x[n])
            spectra = [fft(dechirp(x, length, grid[t])) for t in range(TRIALS)]
            for t in range(TRIALS):
                for p in range(SEGMENT):
                    re, im = spectra[t][p]
                    record[OFS_EXP + t * SEGMENT + p] = (bank_of(t, p) << 40) | (addr_of(t, p) << 32) | word(re, im)
            mag, key = peak(spectra)
            record[OFS_PEAK] = (key << 17) | mag
            lines.extend(f"{value:016x}" for value in record)
            names.write(f"{number} {name}: L={length} peak trial {key >> 7} bin {key & 127} mag {mag}\n")
    with open(os.path.join(args.out, "cases.hex"), "w") as hexfile:
        hexfile.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
