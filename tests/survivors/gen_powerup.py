#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
import gen_vectors as gv  # noqa: E402
import rim_model as rm  # noqa: E402


def powerup(pkg):
    """The first chirp after the initial reset: a candidate for the engine, then two later bursts
    that are zeroed at fill, so the class of a sample changes inside the first chirp."""
    roll = lambda n: tuple(np.roll(np.array(gv.GAIN_REF), n))
    bursts = [gv.BurstSpec(b0=180, length=50, slope=8192, amp=15000.0),
              gv.BurstSpec(b0=300, length=30, slope=-5793, amp=12000.0, phase=1.0, gains=roll(1)),
              gv.BurstSpec(b0=400, length=45, slope=11585, amp=13000.0, phase=2.0, gains=roll(2))]
    chirps = [gv.ChirpSpec(S=12, bursts=bursts)]
    ring = gv.Ring()
    ring.read(500, 0x00)
    ring.status_reads(gv.quiet_after(chirps[-1].S, pkg), pkg)
    return gv.TestSpec("powerup", chirps, ring=ring.ops, seed=1515, check=check_powerup)


def check_powerup(test, result):
    """The candidate is removed, and in every fill buffer slot but 0 some sample has another class
    than the sample eight before it."""
    entry = result.info[0]
    if entry["outcome"] != "removed" or len(entry["bursts"]) != 3:
        raise rm.ModelError("powerup: %s with %d merged bursts, planned removed with 3"
                            % (entry["outcome"], len(entry["bursts"])))
    zero = rm.classes(entry["chirp"].count, entry["bursts"], rm.parse_pkg())
    changed = {n % 8 for n in range(8, len(zero)) if zero[n] != zero[n - 8]}
    if not set(range(1, 8)) <= changed:
        raise rm.ModelError("powerup: no class change in slots %s" % sorted(set(range(1, 8)) - changed))


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the vectors of test 'powerup'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    pkg = rm.parse_pkg()
    os.makedirs(args.out, exist_ok=True)
    test, samples, result = gv.build(powerup, pkg)
    for kind, lines in gv.files(test, samples, result, pkg).items():
        with open(os.path.join(args.out, "%s_%s.hex" % (test.name, kind)), "w") as handle:
            handle.write(gv.HEADER)
            handle.write("\n".join(lines) + "\n")
    for line in gv.summary(test, samples, result):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
