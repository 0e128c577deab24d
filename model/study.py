#!/usr/bin/env python3
import argparse
import itertools
import math
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_vectors as gv  # noqa: E402
import rim_model as rm  # noqa: E402

PKG = rm.parse_pkg()
WINDOWS = ("rule", 8, 16, 24, 32, 48)
LENGTHS = (2, 4, 6, 8, 12, 16, 20, 26, 32, 38, 44, 56, 72, 88, 104, 120, 127)
LENGTHS_BEFORE = (2, 4, 8, 12, 18, 26, 40, 60, 80, 100, 114)   # case set of the run on the first revision
ON_GRID = (4096, 5793, 8192, 11585, -4096, -5793, -8192, -11585)
BETWEEN = (4870, 6889, 9742, -4870, -6889, -9742, 3000, -3000)     # geometric midpoints, |dK| ~ 0.19 K
QUARTER = (4467, 5312, 6317, -4467, -5312, -6317)                  # quarter points, |dK| ~ 0.09 K
OFFSETS = (-0.25, 0.0, 0.25)          # t0 - burst centre, in burst lengths
AMPS = (8000.0, 16000.0)
SEEDS = (1, 2)
CENTRE = 250
LI_BANDS = ((8, 15), (16, 23), (24, 31), (32, 39), (40, 63), (64, 95), (96, 128))
L_BANDS_BEFORE = ((8, 15), (16, 23), (24, 31), (32, 47), (48, 79), (80, 128))


# CASES

def cases(lengths, slopes, seeds):
    for length, slope, offset, amp, seed in itertools.product(lengths, slopes, OFFSETS, AMPS, seeds):
        # the interferer sweeps at most one sample rate across the burst, as behind the IF filter
        if abs(slope) * 2.0 ** -19 * length > 1.0:
            continue
        yield length, slope, offset, amp, seed


def render(length, slope, offset, amp, seed, with_burst=True):
    b0 = CENTRE - length // 2
    rng = np.random.default_rng([seed, length, abs(slope), int(offset * 4) + 4, int(amp)])
    phases = rng.uniform(0, 2 * np.pi, 4)
    gains = tuple(g * np.exp(1j * p) for g, p in zip(np.roll(np.array(gv.GAIN_REF), seed), phases))
    burst = gv.BurstSpec(b0=b0, length=length, slope=slope, t0=b0 + (length - 1) / 2 + offset * length,
                         amp=amp, gains=gains, phase=float(rng.uniform(0, 2 * np.pi)))
    spec = gv.ChirpSpec(S=0, bursts=[burst] if with_burst else [], seed=seed)
    test = gv.TestSpec("study", [spec], seed=1000 + seed)
    re_, im_ = gv.chirp_signal(test, spec, 0)
    return [list(zip(re_[c].tolist(), im_[c].tolist())) for c in range(4)], b0


def power(chans, ref, lo, hi):
    total = 0.0
    for c in range(4):
        for n in range(lo, hi + 1):
            total += (chans[c][n][0] - ref[c][n][0]) ** 2 + (chans[c][n][1] - ref[c][n][1]) ** 2
    return total


def db(before, after):
    return 10 * math.log10(before / max(after, 1e-3))


def window_rule_before(length):
    """Window rule of the first specification revision, on the merged L."""
    return 32 if length >= 32 else 16 if length >= 16 else 8


def suppression(stored, clean, job, lo, hi, ranges):
    res = [list(ch) for ch in stored]
    for c in range(4):
        res[c][lo:hi + 1] = job["residual"][c]
    return {name: db(power(stored, clean, a, b), power(res, clean, a, b)) for name, (a, b) in ranges.items()}


def run_case(case, before_only=False):
    """Detectors with the reset configuration, then the candidate's engine job bit for bit.
    'spec': the specification (job over [istart, iend]); 'before': the first revision
    (job and subtraction over [start, end], dechirp referred to start, N from L)."""
    length, slope, offset, amp, seed = case
    stored, b0 = render(*case)
    clean, _ = render(*case, with_burst=False)
    cfg = rm.reset_config(PKG)
    in_b, avgs = [], []
    for c in range(4):
        ib, av, _, _ = rm.envelope_detector(stored[c], cfg, rm.DetectorState())
        in_b.append(ib)
        avgs.append(av)
    bursts = rm.merge(in_b, avgs)
    out = {"case": case, "L": None, "Li": None}
    if not bursts:
        return out
    cand = bursts[0]
    out.update({"L": cand.length, "Li": cand.ilength, "outcome": rm.candidate_outcome(cand, PKG),
                "istart_lag": cand.istart - b0})
    ranges = {"burst": (cand.start, cand.end), "support": (b0, b0 + length - 1)}
    if PKG["L_MIN"] <= cand.length <= PKG["SEG_LEN"]:
        job = rm.engine_job(stored, cand.start, cand.end, cand.ref, cfg["slope"], PKG,
                            n_win=window_rule_before(cand.length), centre=0, fmt=rm.DECHIRP_16)
        out["before"] = suppression(stored, clean, job, cand.start, cand.end, ranges)
    if before_only or out["outcome"] != "engine":
        return out
    lo, hi = cand.istart, cand.iend
    coarse = rm.coarse_estimate(stored[cand.ref], lo, hi, cfg["slope"])
    out["spec"] = {}
    for n_win in WINDOWS:
        size = rm.window_length(cand.ilength) if n_win == "rule" else n_win
        if size > cand.ilength:
            continue
        job = rm.engine_job(stored, lo, hi, cand.ref, cfg["slope"], PKG, n_win=size, coarse=coarse)
        out["spec"][n_win] = suppression(stored, clean, job, lo, hi, ranges)
        if n_win == "rule":
            out["diag"] = diagnosis(job, case, b0, lo)
    # the same job with the 16-bit dechirp of the earlier revisions (model-only); only the
    # coarse estimate (trial and bin) reaches the rest of the job
    coarse16 = rm.coarse_estimate(stored[cand.ref], lo, hi, cfg["slope"], fmt=rm.DECHIRP_16)
    out["coarse_differs"] = (coarse16["trial"], coarse16["bin"]) != (coarse["trial"], coarse["bin"])
    if out["coarse_differs"]:
        job = rm.engine_job(stored, lo, hi, cand.ref, cfg["slope"], PKG, coarse=coarse16)
        out["dech16"] = suppression(stored, clean, job, lo, hi, ranges)
    else:
        out["dech16"] = out["spec"]["rule"]
    return out


def diagnosis(job, case, b0, istart):
    """Coarse-estimate errors against the true interferer: peak bin minus the dechirped tone's
    frequency at the segment centre (bins), and the initial phase model's largest error inside the
    window relative to the window centre (turns)."""
    length, slope, offset = case[:3]
    k = slope * 2.0 ** -19
    t0 = b0 + (length - 1) / 2 + offset * length
    origin = istart + job["ctr"]
    bin_err = job["m_s"] - k * (origin - t0) * 128
    c1, c2 = rm.wrap(job["c_init"][1], 32), rm.wrap(job["c_init"][2], 32)
    t_c, n_win = job["t_c"], job["n_win"]
    err = []
    for n in range(t_c - n_win // 2, t_c + n_win // 2):
        u = 2 * (n - t_c) + 1
        err.append(0.5 * k * ((n - t0) ** 2 - (t_c - t0) ** 2) - (c1 * (u - 1) + c2 * (u * u - 1)) / 2.0 ** 32)
    return {"bin_err": bin_err, "phase_err": max(abs(e) for e in err)}


def run_case_before(case):
    return run_case(case, before_only=True)


# TABLES

def stat(values):
    if not values:
        return "   -   "
    # + 0.0 folds a rounded -0 into 0
    return "%3.0f/%3.0f" % (np.round(np.median(values)) + 0.0, np.round(np.percentile(values, 10)) + 0.0)


def rst_table(head, rows, widths):
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def window_table(results, metric, title):
    head = ["Li", "cases", "before", "N rule"] + ["N=%d" % w for w in WINDOWS[1:]]
    # before: rules of the first revision on the same cases (where L <= 128)
    rows = []
    for lo, hi in LI_BANDS:
        sel = [r for r in results if "spec" in r and lo <= r["Li"] <= hi]
        row = ["%d-%d" % (lo, hi), str(len(sel)), stat([r["before"][metric] for r in sel if "before" in r])]
        row += [stat([r["spec"][w][metric] for r in sel if w in r["spec"]]) for w in WINDOWS]
        rows.append(row)
    return [title, ""] + rst_table(head, rows, [7, 5] + [7] * (len(WINDOWS) + 1))


def before_table(results):
    head = ["L", "cases", "[start,end]", "interferer"]
    rows = []
    for lo, hi in L_BANDS_BEFORE:
        sel = [r["before"] for r in results if "before" in r and lo <= r["L"] <= hi]
        rows.append(["%d-%d" % (lo, hi), str(len(sel)), stat([s["burst"] for s in sel]),
                     stat([s["support"] for s in sel])])
    return (["First revision: N rule on L, job and subtraction over [start, end], dB (median/10th pct)", ""]
            + rst_table(head, rows, [7, 5, 11, 10]))


def slope_table(on_grid, quarter, between):
    bands = ((8, 23), (24, 39), (40, 63), (64, 128))
    head = ["slopes", "cases"] + ["Li %d-%d" % b for b in bands]
    rows = []
    for name, results in (("on the grid", on_grid), ("quarter points", quarter), ("midpoints", between)):
        sel = [r for r in results if "spec" in r]
        rows.append([name, str(len(sel))] + [stat([r["spec"]["rule"]["burst"] for r in sel if lo <= r["Li"] <= hi])
                                              for lo, hi in bands])
    return (["Reset slope grid, N rule: slopes on and between grid points, [start, end], dB", ""]
            + rst_table(head, rows, [14, 5, 9, 9, 9, 9]))


def dechirp_table(results):
    head = ["Li", "cases", "12-bit", "16-bit", "differ", "12 - 16 where they differ"]
    rows = []
    for lo, hi in LI_BANDS + ((8, 128),):
        sel = [r for r in results if "spec" in r and lo <= r["Li"] <= hi]
        diff = [r["spec"]["rule"]["burst"] - r["dech16"]["burst"] for r in sel if r["coarse_differs"]]
        spread = ("%+.1f .. %+.1f, median %+.1f" % (min(diff), max(diff), np.median(diff))) if diff else "-"
        rows.append(["%d-%d" % (lo, hi), str(len(sel)), stat([r["spec"]["rule"]["burst"] for r in sel]),
                     stat([r["dech16"]["burst"] for r in sel]), str(len(diff)), spread])
    return (["Dechirp format, N rule, [start, end], dB (median/10th pct); differ: cases whose coarse "
             "estimate (trial, bin) changes", ""] + rst_table(head, rows, [7, 5, 7, 7, 6, 30]))


def diagnosis_lines(name, results, li_min=64, fail_db=5.0):
    sel = [r for r in results if "spec" in r and r["Li"] >= li_min]
    fail = [r for r in sel if r["spec"]["rule"]["burst"] < fail_db]

    def count(rows, key, limit):
        return sum(1 for r in rows if abs(r["diag"][key]) > limit)
    return ["%s, Li >= %d: %d cases, %d below %.0f dB; peak bin more than 3 bins off in %d (%d of the failed); "
            "initial phase error above 1/2 turn in the window in %d (%d of the failed)"
            % (name, li_min, len(sel), len(fail), fail_db, count(sel, "bin_err", 3), count(fail, "bin_err", 3),
               count(sel, "phase_err", 0.5), count(fail, "phase_err", 0.5))]


def detection_lines(results, lengths):
    lines = []
    for amp in AMPS:
        sel = [r for r in results if r["case"][3] == amp]
        lines.append("amplitude %5.0f: detected %d of %d" % (amp, sum(1 for r in sel if r["L"]), len(sel)))
    parts = []
    for ln in lengths:
        sel = [r for r in results if r["case"][0] == ln and r["L"]]
        if sel:
            parts.append("%d: L %d-%d Li %d-%d" % (ln, min(r["L"] for r in sel), max(r["L"] for r in sel),
                                                  min(r["Li"] for r in sel), max(r["Li"] for r in sel)))
    lines.append("merged L and Li per interferer length: " + ", ".join(parts))
    outcomes = {}
    for r in results:
        if r["L"]:
            outcomes[r["outcome"]] = outcomes.get(r["outcome"], 0) + 1
    lines.append("outcomes: " + ", ".join("%s %d" % kv for kv in sorted(outcomes.items())))
    lags = [r["istart_lag"] for r in results if r["L"]]
    lines.append("istart - first interferer sample: " + ", ".join(
        "%+d: %d" % (v, lags.count(v)) for v in sorted(set(lags))))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Newton window and slope-grid study on the bit-exact model")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--quick", action="store_true", help="one seed, fewer lengths")
    parser.add_argument("--before", action="store_true",
                        help="the run on the first specification revision: its case set and rules only")
    args = parser.parse_args(argv)
    if args.before:
        lengths = LENGTHS_BEFORE
    elif args.quick:
        lengths = (4, 12, 20, 32, 56, 104)
    else:
        lengths = LENGTHS
    seeds = SEEDS[:1] if args.quick else SEEDS
    grid_cases = list(cases(lengths, ON_GRID, seeds))
    between_cases = list(cases(lengths, BETWEEN, seeds))
    quarter_cases = [] if args.before else list(cases(lengths, QUARTER, seeds))
    work = run_case_before if args.before else run_case
    with Pool(args.jobs) as pool:
        on_grid = pool.map(work, grid_cases, chunksize=4)
        between = pool.map(work, between_cases, chunksize=4)
        quarter = pool.map(work, quarter_cases, chunksize=4)
    results = on_grid + between
    print("cases %d (slopes on the grid %d, between grid points %d); quarter-point slopes %d"
          % (len(results), len(on_grid), len(between), len(quarter)))
    for line in detection_lines(results, lengths):
        print(line)
    print("")
    if args.before:
        for line in before_table(results):
            print(line)
        return 0
    for line in window_table(results, "burst", "Suppression over [start, end], dB (median/10th pct)"):
        print(line)
    for line in window_table(on_grid, "burst", "Slopes on the grid only, suppression over [start, end], dB"):
        print(line)
    for line in window_table(results, "support", "Suppression over the interferer samples, dB (median/10th pct)"):
        print(line)
    for line in slope_table(on_grid, quarter, between):
        print(line)
    for line in dechirp_table(results + quarter):
        print(line)
    print("Coarse-estimate diagnosis, N rule")
    for name, res in (("on the grid", on_grid), ("quarter points", quarter), ("midpoints", between)):
        for line in diagnosis_lines(name, res):
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
