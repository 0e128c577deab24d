#!/usr/bin/env python3
"""Vectors of the sustained run: chirps 3,680 cycles apart, each with one burst whose interfered
length Li is drawn over the engine's range (L_MIN to SEG_LEN) at a random place, in all four
channels with random gains. Written in the bench's vector format as test 'long'."""
import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
import gen_vectors as gv  # noqa: E402
import rim_model as rm  # noqa: E402

# The floor starts at its reset value, so the first chirp's burst must come late enough for the
# detectors to see it.
FIRST_ISTART = 200
EDGE = 8


def long_test(pkg, chirps, seed):
    rng = np.random.default_rng(seed)
    l_min, l_max = pkg["L_MIN"], pkg["SEG_LEN"]
    specs = []
    for n in range(chirps):
        li = int(rng.integers(l_min, l_max + 1))
        lo = FIRST_ISTART if n == 0 else EDGE
        istart = int(rng.integers(lo, pkg["CHIRP_LEN"] - li - EDGE))
        gains = tuple(float(rng.uniform(0.35, 1.0)) * np.exp(1j * rng.uniform(-np.pi, np.pi)) for _ in range(4))
        gains = tuple(np.roll(np.array((1.0,) + gains[1:]), n % 4))
        burst = gv.BurstSpec(b0=istart + 1, length=li - 1, slope=float(rng.uniform(-12000, 12000)),
                             amp=float(rng.uniform(9000, 16000)), gains=gains,
                             phase=float(rng.uniform(0, 2 * np.pi)), target_istart=istart, target_li=li)
        if abs(burst.slope) < 2500:
            burst.slope = 2500.0 if burst.slope >= 0 else -2500.0
        specs.append(gv.ChirpSpec(S=12 + pkg["INTERVAL"] * n, rotation=int(rng.integers(0, 4)), bursts=[burst]))
    test = gv.TestSpec("long", specs, flags=1, seed=seed)
    ring = gv.Ring()
    ring.read(500, 0x00)
    quiet = gv.quiet_after(specs[-1].S, pkg)
    ring.status_reads(quiet, pkg)
    for name in ("REMOVED", "OVERRUN", "BLANK_SHORT", "BLANK_LONG", "CHIRPS"):
        ring.read(quiet + 800, pkg["A_STATUS0"] + rm.STATUS_NAMES.index(name), op=2)
    test.ring = ring.ops
    return test


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the vectors of the sustained run")
    parser.add_argument("--chirps", type=int, default=200)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--out", default=os.path.join("build", "verif", "long", "vectors"))
    args = parser.parse_args(argv)
    if not 1 <= args.chirps <= 250:
        parser.error("--chirps must be 1 to 250 (bench capacity)")
    pkg = rm.parse_pkg()
    os.makedirs(args.out, exist_ok=True)
    test, samples, result = gv.build(lambda p: long_test(p, args.chirps, args.seed), pkg)
    for kind, lines in gv.files(test, samples, result, pkg).items():
        with open(os.path.join(args.out, "%s_%s.hex" % (test.name, kind)), "w") as handle:
            handle.write(gv.HEADER)
            handle.write("\n".join(lines) + "\n")
    outcomes = {}
    lengths = []
    for entry in result.info:
        outcomes[entry["outcome"]] = outcomes.get(entry["outcome"], 0) + 1
        if entry["bursts"]:
            lengths.append(entry["bursts"][0].ilength)
    print("long: %d chirps, %d samples, %d residuals, %d ring frames, end cycle %d"
          % (len(result.info), len(samples), len(result.outputs), len(test.ring), result.end_cycle))
    print("long: model outcomes %s" % ", ".join("%s %d" % kv for kv in sorted(outcomes.items())))
    print("long: Li from %d to %d, %d of them below 16, %d above 112"
          % (min(lengths), max(lengths), sum(v < 16 for v in lengths), sum(v > 112 for v in lengths)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
