#!/usr/bin/env python3
"""Jobs and expected transfer streams of the rim_eng unit bench.

  gen_eng.py OUTDIR [SEED]

The stand-in units of the bench compute simple functions of their inputs
(defined once below and in the stand-ins); this script applies the engine
schedule of the specification (Estimation, Engine schedule) to them and writes
every transfer that rim_eng must make, in order.
"""

import random
import sys

M16 = 0xFFFF
M32 = 0xFFFFFFFF
M64 = (1 << 64) - 1

# stream numbers, as in tb_rim_eng.sv
ST_X, ST_RDW, ST_RDE, ST_WRW, ST_WRE, ST_BANK, ST_TH, ST_COR, ST_OP, ST_NWT, ST_C0, ST_NCO, ST_FIT = range(13)
N_STREAMS = 13

# per-job record of jobs.hex, 32-bit words
JOB_WORDS = 40

# stall modes of the stand-in raw ports
STALL_NONE, STALL_RANDOM, STALL_BURST, STALL_SPLIT = range(4)


# STAND-IN FUNCTIONS (same as the bench stand-ins)

def cordic_theta(x, y):
    return (x ^ (((y & 0xFF) << 8) | (y >> 8)) ^ 0x1357) & M16


def cordic_rot(phase, tag):
    return (phase ^ 0x5A5A) & M16, (phase + tag) & M16


def cmac_acc(acc, x, s):
    return (acc * 3 + (x ^ s)) & M32


def cmac_amp(acc, fit_log2):
    return acc ^ fit_log2


def cmac_sub(x, a, s):
    return x ^ a ^ (((s & M16) << 16) | (s >> 16))


# SCHEDULE RULES (specification: Estimation)

def window_len(length):
    return 32 if length >= 40 else 24 if length >= 24 else 16 if length >= 16 else 8


WIN_CODE = {8: 0, 16: 1, 32: 2, 24: 3}


def fit_window(start, length):
    f = length.bit_length() - 1
    size = 1 << f
    return f, size, start + ((length - size) >> 1)


def half(word, odd):
    return (word >> 32) & M32 if odd else word & M32


def run_job(job, raw, streams):
    st = job["set"]
    start = job["start"]
    end = job["end"]
    ref = job["ref"]
    length = end - start + 1
    port = ref >> 1
    n_win = window_len(length)
    ws = job["win_start"]
    f, size, fs = fit_window(start, length)
    mem = raw[st]

    def add(stream, idx, payload):
        streams[stream].append((job["index"], idx, payload))

    # dechirp input, zero padded
    for n in range(128):
        add(ST_X, n, half(mem[port][start + n], ref & 1) if n < length else 0)

    # raw reads in request order, per port
    ref_reads = list(range(start, end + 1)) + list(range(ws, ws + n_win))
    for p in range(2):
        reads = (ref_reads if p == port else []) + list(range(fs, fs + size)) + list(range(start, end + 1))
        for i, a in enumerate(reads):
            add(ST_RDW + p, i, (st << 9) | a)

    # peak to Newton start
    add(ST_NWT, 0, (start << 32) | (end << 23) | (job["peak_bin"] << 16) | job["slope"][job["peak_trial"]])

    # phase extraction
    thetas = []
    for i in range(n_win):
        x = half(mem[port][ws + i], ref & 1)
        add(ST_COR, i, (0 << 42) | ((x & M16) << 26) | ((x >> 16) << 10) | i)
        thetas.append(cordic_theta(x & M16, x >> 16))
    for i, th in enumerate(thetas):
        add(ST_BANK, i, (0 << 40) | (i << 32) | th)
    add(ST_C0, 0, thetas[n_win // 2])
    for k in range(3):
        for i, th in enumerate(thetas):
            add(ST_TH, k * n_win + i, th)

    # synthesis from the NCO
    add(ST_NCO, 0, (job["phi"] << 64) | (job["dphi"] << 32) | job["ddphi"])
    phi, dphi = job["phi"], job["dphi"]
    s_words = []
    for k in range(length):
        phase = ((phi + (1 << 15)) & M32) >> 16
        add(ST_COR, n_win + k, (1 << 42) | (phase << 26) | k)
        sx, sy = cordic_rot(phase, k)
        s_words.append((sy << 16) | sx)
        phi = (phi + dphi) & M32
        dphi = (dphi + job["ddphi"]) & M32
    for k, s in enumerate(s_words):
        add(ST_BANK, n_win + k, (1 << 40) | (k << 32) | s)

    # fit
    add(ST_FIT, 0, f)
    acc = [0, 0, 0, 0]
    op = 0
    for n in range(fs, fs + size):
        s = s_words[n - start]
        for ch in range(4):
            x = half(mem[ch >> 1][n], ch & 1)
            add(ST_OP, op, (0 << 66) | (ch << 64) | (x << 32) | s)
            acc[ch] = cmac_acc(acc[ch], x, s)
            op += 1
    amp = [cmac_amp(a, f) for a in acc]

    # subtraction, written back in place
    for i, n in enumerate(range(start, end + 1)):
        s = s_words[n - start]
        res = []
        for ch in range(4):
            x = half(mem[ch >> 1][n], ch & 1)
            add(ST_OP, op, (1 << 66) | (ch << 64) | (x << 32) | s)
            res.append(cmac_sub(x, amp[ch], s))
            op += 1
        for p in range(2):
            word = (res[2 * p + 1] << 32) | res[2 * p]
            add(ST_WRW + p, i, (st << 73) | (n << 64) | word)
            mem[p][n] = word


def make_jobs(rng):
    """Named cases first (L = 8, 32, 128, each without and with heavy stalls), then random jobs."""
    cases = []
    for length in (8, 32, 128):
        for mode in (STALL_NONE, STALL_BURST, STALL_SPLIT):
            cases.append((length, mode))
    for _ in range(12):
        cases.append((rng.randint(8, 128), rng.choice((STALL_NONE, STALL_RANDOM, STALL_BURST, STALL_SPLIT))))
    cases += [(9, STALL_RANDOM), (15, STALL_SPLIT), (16, STALL_BURST), (23, STALL_RANDOM), (24, STALL_SPLIT),
              (39, STALL_BURST), (40, STALL_RANDOM), (64, STALL_BURST), (65, STALL_RANDOM), (127, STALL_SPLIT)]
    jobs = []
    for index, (length, mode) in enumerate(cases):
        start = rng.randint(0, 512 - length)
        end = start + length - 1
        n_win = window_len(length)
        jobs.append({
            "index": index,
            "set": rng.randint(0, 1),
            "start": start,
            "end": end,
            "ref": rng.randint(0, 3),
            "slope": [rng.randint(0, M16) for _ in range(8)],
            "peak_trial": rng.randint(0, 7),
            "peak_bin": rng.randint(0, 127),
            "win_start": rng.randint(start, end - n_win + 1),
            "win_len": WIN_CODE[n_win],
            "phi": rng.randint(0, M32),
            "dphi": rng.randint(0, M32),
            "ddphi": rng.randint(0, M32),
            "mode": mode,
            "policy": rng.randint(0, 1),
            # cycles from eng_done to job_vld; 0 offers the job while the engine still runs
            "gap": rng.choice((0, 0, 1, 2, 7, 40)),
        })
    return jobs


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    out = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)

    raw = [[[rng.randint(0, M64) for _ in range(512)] for _ in range(2)] for _ in range(2)]
    for p in range(2):
        with open(f"{out}/raw{p}.hex", "w") as fh:
            for st in range(2):
                for a in range(512):
                    fh.write(f"{raw[st][p][a]:016x}\n")

    jobs = make_jobs(rng)
    streams = [[] for _ in range(N_STREAMS)]
    with open(f"{out}/jobs.hex", "w") as fh:
        for job in jobs:
            before = [len(s) for s in streams]
            run_job(job, raw, streams)
            counts = [len(s) - b for s, b in zip(streams, before)]
            words = [job["set"], job["start"], job["end"], job["ref"], *job["slope"],
                     job["peak_trial"], job["peak_bin"], job["win_start"], job["win_len"],
                     job["phi"], job["dphi"], job["ddphi"], job["mode"], job["policy"], job["gap"], *counts]
            words += [0] * (JOB_WORDS - len(words))
            for w in words:
                fh.write(f"{w:08x}\n")
    for n, stream in enumerate(streams):
        with open(f"{out}/stream{n}.hex", "w") as fh:
            for job, idx, payload in stream:
                fh.write(f"{(job << 120) | (idx << 104) | payload:032x}\n")
    with open(f"{out}/sizes.txt", "w") as fh:
        fh.write(f"{len(jobs)} " + " ".join(str(len(s)) for s in streams) + "\n")
    print(f"gen_eng: {len(jobs)} jobs, seed {seed}, {sum(len(s) for s in streams)} transfers")


if __name__ == "__main__":
    main()
