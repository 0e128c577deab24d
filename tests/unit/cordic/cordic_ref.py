#!/usr/bin/env python3
"""CORDIC of the specification (Estimation, CORDIC) and the vectors of the rim_cordic bench."""

import math
import random
import sys

ITER = 16
C = 28141
TAGW = 10


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


ATAN = [round_half_away(math.atan(2.0 ** -i) / (2.0 * math.pi) * 2 ** 20) for i in range(ITER)]


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def iterate(x, y, z, rotation):
    for i in range(ITER):
        if rotation:
            d = 1 if z >= 0 else -1
        else:
            d = 1 if y < 0 else -1
        x, y, z = x - d * (y >> i), y + d * (x >> i), z - d * ATAN[i]
        x, y, z = wrap(x, 20), wrap(y, 20), wrap(z, 20)
    return x, y, z


def vectoring(x, y):
    """Angle of (x, y) in units of 2^-16 turn."""
    if x < 0:
        big_x, big_y, z = -4 * x, -4 * y, 1 << 19
    else:
        big_x, big_y, z = 4 * x, 4 * y, 0
    _, _, z = iterate(wrap(big_x, 20), wrap(big_y, 20), wrap(z, 20), False)
    return ((z + 8) >> 4) & 0xFFFF


def rotation(phase):
    """Unit phasor of a 16-bit phase, about 2^14 in magnitude."""
    quadrant = phase >> 14
    z = ((phase & 16383) - 8192) * 16
    big_x, big_y = [(C, C), (-C, C), (-C, -C), (C, -C)][quadrant]
    big_x, big_y, _ = iterate(big_x, big_y, z, True)
    return sat16((big_x + 2) >> 2), sat16((big_y + 2) >> 2)


def s16(value):
    return wrap(value, 16)


def corner_ops():
    ops = []
    full = [-32768, -32767, -1, 0, 1, 32767]
    for x in full:
        for y in full:
            ops.append((0, x, y))
    # axes and diagonals of every quadrant
    for mag in (1, 2, 3, 100, 16384, 32767):
        for x, y in ((mag, 0), (0, mag), (-mag, 0), (0, -mag), (mag, mag), (-mag, mag), (-mag, -mag), (mag, -mag)):
            ops.append((0, x, y))
    ops.append((0, -32768, 0))
    ops.append((0, 0, -32768))
    # quadrant boundaries and octant centres of the rotation phase
    for base in (0, 8192, 16384, 24576, 32768, 40960, 49152, 57344):
        for delta in (-2, -1, 0, 1, 2):
            ops.append((1, (base + delta) & 0xFFFF, 0))
    ops.append((1, 0xFFFF, 0))
    return ops


def every_phase():
    return [(1, phase, 0) for phase in range(1 << 16)]


def random_ops(rng, count):
    ops = []
    for _ in range(count):
        if rng.random() < 0.5:
            if rng.random() < 0.1:
                scale = rng.choice([1, 4, 64, 1024])
                ops.append((0, rng.randint(-scale, scale), rng.randint(-scale, scale)))
            else:
                ops.append((0, rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
        else:
            ops.append((1, rng.randint(0, 0xFFFF), 0))
    return ops


def write_vectors(outdir, seed):
    rng = random.Random(seed)
    ops = corner_ops() + random_ops(rng, 12000) + every_phase()
    vec = [f"{len(ops):016x}"]
    exp = [f"{len(ops):016x}"]
    for index, (mode, a, b) in enumerate(ops):
        tag = index & ((1 << TAGW) - 1)
        gap = 0 if rng.random() < 0.7 else rng.randint(1, 3)
        if mode == 0:
            theta = vectoring(a, b)
            out_x, out_y = 0, 0
            word_a, word_b, phase = a & 0xFFFF, b & 0xFFFF, 0
        else:
            theta = 0
            out_x, out_y = rotation(a)
            word_a, word_b, phase = 0, 0, a
        # vec: gap[3:0] mode x[15:0] y[15:0] phase[15:0] tag[9:0]
        word = (gap << 59) | (mode << 58) | (word_a << 42) | (word_b << 26) | (phase << 10) | tag
        vec.append(f"{word:016x}")
        # exp: mode theta[15:0] x[15:0] y[15:0] tag[9:0]
        word = (mode << 58) | (theta << 42) | ((out_x & 0xFFFF) << 26) | ((out_y & 0xFFFF) << 10) | tag
        exp.append(f"{word:016x}")
    with open(f"{outdir}/vec.hex", "w") as handle:
        handle.write("\n".join(vec) + "\n")
    with open(f"{outdir}/exp.hex", "w") as handle:
        handle.write("\n".join(exp) + "\n")
    print(f"cordic_ref: {len(ops)} operations, seed {seed}")


def print_table():
    """Case items of the arctangent function in rim_cordic."""
    for i in range(ITER):
        print(f"      {str(i) + ':':<9}atan_step = 20'd{ATAN[i]};")


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--table":
        print_table()
    else:
        write_vectors(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 1)
