#!/usr/bin/env python3
"""Stream timing and Detection rules of the specification, and the vectors of the stream unit bench.

  gen_stream.py OUTDIR [--lanes 4|2] [--seed N] [--engine idle|rw]

The stand-in engine of the bench acks each job d1 cycles after it sees it and
pulses eng_done d2 cycles later. With --engine rw it also reads the job's
segment on both raw ports and writes back the inverted words.
"""

import argparse
import copy
import math
import os
import random
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
PKG_PATH = os.path.join(REPO, "rtl", "rim_pkg.sv")

# SPECIFICATION, STREAM TIMING AND DETECTION
OFFSETS = ((0, 5, 11, 17), (0, 6, 12, 18), (0, 6, 12, 17), (0, 6, 11, 17))
DET_FIRST = 7
FLOOR_TOP = (1 << 21) - 1
WINDOW = 8

STATUS = ["BURSTS0", "BURSTS1", "BURSTS2", "BURSTS3", "REMOVED", "BLANK_LATER", "BLANK_LONG",
          "BLANK_SHORT", "OVERRUN", "CLOSED_END", "OFF_STROBE", "FRAME_SHORT", "FRAME_EARLY",
          "ENG_LAST", "ENG_MAX", "CHIRPS"]


def read_pkg(lanes):
    """Integer constants of rim_pkg with the RIM_LANES_2 branches resolved."""
    text = []
    keep = [True]
    with open(PKG_PATH) as handle:
        for line in handle:
            line = line.split("//")[0]
            word = line.strip()
            if word.startswith("`ifdef"):
                keep.append(keep[-1] and (word.split()[1] == "RIM_LANES_2") == (lanes == 2))
            elif word.startswith("`else"):
                top = keep.pop()
                keep.append(keep[-1] and not top)
            elif word.startswith("`endif"):
                keep.pop()
            elif keep[-1]:
                text.append(line)
    text = "".join(text)
    pkg = {}
    for m in re.finditer(r"localparam\s+[^=;]*?\b(\w+)\s*=\s*(\d+)\s*;", text):
        pkg[m.group(1)] = int(m.group(2))
    for m in re.finditer(r"localparam\s+logic\s*\[[^\]]*\]\s*(\w+)\s*=\s*\d+'([hd])([0-9a-fA-F_]+)\s*;", text):
        pkg[m.group(1)] = int(m.group(3).replace("_", ""), 16 if m.group(2) == "h" else 10)
    m = re.search(r"SLOPE_RST\s*\[8\]\s*=\s*'\{(.*?)\}", text, re.S)
    pkg["SLOPE_RST"] = [int(v.replace("16'sd", "").replace(" ", "")) for v in m.group(1).split(",")]
    for name in ("CHIRP_LEN", "LATENCY", "INTERVAL", "GAP_MAX", "DRAIN_LEAD", "READY_DELAY", "W_MAX",
                 "SEG_LEN", "L_MIN", "LONG_KEEP", "THR_ON_RST", "THR_OFF_RST", "FLOOR_MIN_RST", "FLOOR_SHIFT_RST"):
        if name not in pkg:
            raise SystemExit("rim_pkg: %s not found" % name)
    return pkg


def slot(k, rot):
    return 23 * (k >> 2) + OFFSETS[rot][k & 3]


def to16(v):
    return max(-32768, min(32767, int(v)))


def pack(chans):
    word = 0
    for c, (i, q) in enumerate(chans):
        word |= (((q & 0xFFFF) << 16) | (i & 0xFFFF)) << (32 * c)
    return word


def unpack(word):
    out = []
    for c in range(4):
        i = (word >> (32 * c)) & 0xFFFF
        q = (word >> (32 * c + 16)) & 0xFFFF
        out.append((i - 65536 if i >> 15 else i, q - 65536 if q >> 15 else q))
    return out


# ENVELOPE DETECTOR

class Detector:
    def __init__(self):
        self.floor = FLOOR_TOP
        self.held = False
        self.last16 = 0

    def run(self, chan, cfg):
        if self.held:
            self.floor = self.last16
        burst = False
        window = []
        marks, avgs, ons = [], [], []
        self.floors = []
        held = None
        for n, (i, q) in enumerate(chan):
            window.append(abs(i) + abs(q))
            if len(window) > WINDOW:
                window.pop(0)
            avg = sum(window) >> 3
            if n >= DET_FIRST:
                feff = max(self.floor >> 4, cfg["floor_min"])
                if not burst:
                    if 16 * avg > feff * cfg["thr_on"]:
                        burst = True
                        ons.append(n)
                    else:
                        nxt = self.floor + ((16 * avg - self.floor) >> cfg["floor_shift"])
                        self.floor = min(max(nxt, 0), FLOOR_TOP)
                elif 16 * avg < feff * cfg["thr_off"]:
                    burst = False
                held = burst if held is None else (held and burst)
            marks.append(burst)
            avgs.append(avg)
            self.floors.append(self.floor)
        self.held = bool(held)
        self.last16 = 16 * avgs[-1]
        return marks, avgs, ons


def runs_of(marks):
    out = []
    n = 0
    while n < len(marks):
        if marks[n]:
            a = n
            while n + 1 < len(marks) and marks[n + 1]:
                n += 1
            out.append((a, n))
        n += 1
    return out


# REFERENCE OF THE STREAM SIDE

def reference(samples, commits, eng_delays, pkg, engine_mode):
    """samples: (cycle, word) ascending; commits: (cycle, cfg) ascending; eng_delays: (d1, d2) per job."""
    chirps = []
    cur = None
    prev = None
    last_s = None
    number = 0
    for cyc, word in samples:
        if cur is not None and len(cur["arr"]) < pkg["CHIRP_LEN"] and cyc - prev > pkg["GAP_MAX"]:
            cur["short"] = True
            cur = None
        if cur is None or len(cur["arr"]) == pkg["CHIRP_LEN"]:
            acc = last_s is None or cyc - last_s >= pkg["INTERVAL"]
            cur = {"S": cyc, "acc": acc, "arr": [], "words": [], "short": False, "N": number if acc else -1}
            if acc:
                last_s = cyc
                number += 1
            chirps.append(cur)
        cur["arr"].append(cyc)
        cur["words"].append(word)
        prev = cyc
    if cur is not None and len(cur["arr"]) < pkg["CHIRP_LEN"]:
        cur["short"] = True

    status = dict((name, 0) for name in STATUS)
    dets = [Detector() for _ in range(4)]
    outputs = []
    detections = []
    blanks = []
    jobs = []
    info = []
    reserved = None
    last_ack = None
    eng_free = 0
    for ch in chirps:
        count = len(ch["arr"])
        if ch["short"]:
            status["FRAME_SHORT"] += 1
        if not ch["acc"]:
            status["FRAME_EARLY"] += 1
            continue
        status["CHIRPS"] += 1
        offs = tuple(a - ch["S"] for a in ch["arr"][1:4])
        rot = 0
        if count >= 4:
            for r in range(4):
                if offs == OFFSETS[r][1:]:
                    rot = r
        ch["rot"] = rot
        off = [k for k in range(count) if ch["arr"][k] != ch["S"] + slot(k, rot)]
        status["OFF_STROBE"] += len(off)
        cfg = None
        for t, c in commits:
            if t <= ch["S"] + 1:
                cfg = c
        chans = [[unpack(w)[c] for w in ch["words"]] for c in range(4)]
        marks, avgs, floors = [], [], []
        for c in range(4):
            mk, av, ons = dets[c].run(chans[c], cfg)
            marks.append(mk)
            avgs.append(av)
            floors.append(dets[c].floors)
            status["BURSTS%d" % c] += len(ons)
        for n in range(count):
            detections.append((ch["N"], n, [(marks[c][n], avgs[c][n], floors[c][n]) for c in range(4)]))
        merged = [any(marks[c][n] for c in range(4)) for n in range(count)]
        bursts = []
        prev_end = -1
        for n_a, n_b in runs_of(merged):
            peak = [max(avgs[c][n_a:n_b + 1]) for c in range(4)]
            ref = peak.index(max(peak))
            start = max(n_a - 7, prev_end + 1)
            istart = max(start, n_a - 2)
            iend = max(istart, n_b - 7)
            bursts.append({"n_a": n_a, "n_b": n_b, "start": start, "end": n_b, "istart": istart, "iend": iend,
                           "ref": ref, "peak": peak})
            prev_end = n_b
            if n_b == count - 1:
                status["CLOSED_END"] += 1
        status["BLANK_LATER"] += max(0, len(bursts) - 1)
        zero = [False] * count
        for j, b in enumerate(bursts):
            lo = b["start"] + pkg["LONG_KEEP"] if j == 0 else b["start"]
            for n in range(lo, b["end"] + 1):
                zero[n] = True
        stored = [0 if zero[n] else ch["words"][n] for n in range(count)]
        out = list(stored)
        entry = {"N": ch["N"], "S": ch["S"], "rot": rot, "count": count, "cfg": cfg, "bursts": bursts,
                 "marks": marks, "outcome": None}
        if bursts:
            b = bursts[0]
            length = b["iend"] - b["istart"] + 1
            if b["end"] + 7 < count:
                t_r = ch["arr"][b["end"] + 7] + pkg["READY_DELAY"]
            elif count == pkg["CHIRP_LEN"]:
                t_r = ch["arr"][count - 1] + pkg["READY_DELAY"]
            else:
                t_r = ch["arr"][count - 1] + pkg["GAP_MAX"] + pkg["READY_DELAY"]
            dline = ch["S"] + slot(b["istart"], rot) + pkg["LATENCY"] - pkg["DRAIN_LEAD"]
            entry.update(t_r=t_r, deadline=dline, length=length)
            if length < pkg["L_MIN"]:
                outcome = "blank_short"
            elif length > pkg["SEG_LEN"]:
                outcome = "blank_long"
            else:
                reserved_before = reserved
                t_s = t_r if reserved is None else max(t_r, reserved)
                waiting = last_ack is not None and last_ack >= t_r
                if not waiting and t_s + pkg["W_MAX"] <= dline:
                    outcome = "removed"
                    reserved = t_s + pkg["W_MAX"]
                    d1, d2 = eng_delays[len(jobs)]
                    seen = max(t_r, eng_free)
                    ack = seen + d1
                    done = ack + d2
                    eng_free = done + 1
                    last_ack = ack
                    jobs.append({"set": ch["N"] & 1, "start": b["istart"], "end": b["iend"], "ref": b["ref"],
                                 "slope": list(cfg["slope"]), "ack": ack, "done": done, "d2": d2,
                                 "N": ch["N"], "t_r": t_r})
                    entry["t_s"] = t_s
                else:
                    outcome = "overrun"
            entry["outcome"] = outcome
            if outcome == "removed":
                if engine_mode == "rw":
                    for n in range(b["istart"], b["iend"] + 1):
                        out[n] = stored[n] ^ ((1 << 128) - 1)
            elif outcome == "blank_long":
                status["BLANK_LONG"] += 1
                hi = min(b["end"], b["start"] + pkg["LONG_KEEP"] - 1)
                blanks.append((t_r, ch["N"] & 1, b["start"], hi, ch["N"]))
                for n in range(b["start"], hi + 1):
                    out[n] = 0
            else:
                status["BLANK_SHORT" if outcome == "blank_short" else "OVERRUN"] += 1
                blanks.append((t_r, ch["N"] & 1, b["start"], b["end"], ch["N"]))
                for n in range(b["start"], b["end"] + 1):
                    out[n] = 0
            entry["margin"] = None
            if "t_s" in entry or outcome == "overrun":
                t_s = t_r if reserved_before is None else max(t_r, reserved_before)
                entry["margin"] = dline - t_s - pkg["W_MAX"]
        info.append(entry)
        for k in range(count):
            outputs.append((ch["S"] + slot(k, rot) + pkg["LATENCY"], out[k], ch["N"], k))
    for job in jobs:
        status["REMOVED"] += 1
    if jobs:
        last = max(jobs, key=lambda j: j["done"])
        status["ENG_LAST"] = last["d2"]
        status["ENG_MAX"] = max(j["d2"] for j in jobs)
    status = dict((k, min(v, 0xFFFF)) for k, v in status.items())
    outputs.sort()
    return chirps, info, outputs, detections, blanks, jobs, status


# SCENARIO

class Builder:
    """Places chirps on the strobe and keeps the detector state to aim bursts at exact marks."""

    def __init__(self, pkg, seed):
        self.pkg = pkg
        self.rng = random.Random(seed)
        self.samples = []
        self.commits = []
        self.dets = [Detector() for _ in range(4)]
        self.last_s = None
        self.cfg = {"thr_on": pkg["THR_ON_RST"], "thr_off": pkg["THR_OFF_RST"],
                    "floor_min": pkg["FLOOR_MIN_RST"], "floor_shift": pkg["FLOOR_SHIFT_RST"],
                    "slope": list(pkg["SLOPE_RST"])}
        self.commits.append((0, copy.deepcopy(self.cfg)))
        self.noise = 300
        self.notes = []

    def commit(self, cycle, **changes):
        self.cfg = copy.deepcopy(self.cfg)
        self.cfg.update(changes)
        self.commits.append((cycle, copy.deepcopy(self.cfg)))

    def data(self, count, bursts, seed):
        rng = random.Random(seed)
        chans = []
        for c in range(4):
            chan = []
            for n in range(count):
                i = rng.randint(-self.noise, self.noise)
                q = rng.randint(-self.noise, self.noise)
                for (bc, first, last, amp) in bursts:
                    if bc == c and first <= n <= last:
                        phase = 2 * math.pi * (0.0007 * (n - first) ** 2 + 0.05 * c)
                        i += amp * math.cos(phase)
                        q += amp * math.sin(phase)
                chan.append((to16(i), to16(q)))
            chans.append(chan)
        return chans

    def aim(self, count, fixed, targets, seed):
        """Move the data edges of the bursts in targets until each channel marks exactly its range."""
        bursts = list(fixed)
        for (c, lo, hi, amp) in targets:
            found = None
            for first in range(lo - 3, lo + 2):
                for last in range(hi - 10, hi + 1):
                    trial = bursts + [(c, first, last, amp)]
                    det = copy.deepcopy(self.dets[c])
                    marks, _, _ = det.run(self.data(count, trial, seed)[c], self.cfg)
                    if [r for r in runs_of(marks) if r[0] <= hi + 8 and r[1] >= lo - 8] == [(lo, hi)]:
                        found = (c, first, last, amp)
                        break
                if found:
                    break
            if not found:
                raise SystemExit("scenario: no burst on channel %d marks %d..%d" % (c, lo, hi))
            bursts.append(found)
        return bursts

    def chirp(self, start, rot, bursts=(), count=512, shift=None, targets=(), accepted=True, same=None,
              levels=None):
        seed = self.rng.randrange(1 << 30)
        if targets:
            bursts = self.aim(count, list(bursts), targets, seed)
        chans = self.data(count, list(bursts), seed)
        # levels: {channel: {sample: m}} sets I = m, Q = 0, so |I| + |Q| = m exactly
        for c, marks in (levels or {}).items():
            for k, m in marks.items():
                chans[c][k] = (m, 0)
        for copy_to, copy_from in (same or {}).items():
            chans[copy_to] = list(chans[copy_from])
        shift = shift or {}
        for k in range(count):
            word = pack([chans[c][k] for c in range(4)])
            self.samples.append((start + slot(k, rot) + shift.get(k, 0), word))
        if accepted:
            for c in range(4):
                self.dets[c].run(chans[c], self.cfg)
        return start


def build(pkg, seed):
    b = Builder(pkg, seed)
    t = 40

    # Chirp 0, rotation 0: the floor settles from its reset value, one burst late in the chirp.
    s0 = b.chirp(t, 0, bursts=[(1, 300, 330, 6000)])
    # Chirp 1, rotation 1, 3,680 later: a short candidate and two later bursts.
    s1 = b.chirp(s0 + 3680, 1, bursts=[(2, 60, 61, 9000), (0, 200, 230, 5000), (3, 400, 420, 5000)])
    # Chirp 2, rotation 2, 3,681 later: gain step of 15.6 dB held to the chirp end (DR-5).
    b.noise = 1800
    s2 = b.chirp(s1 + 3681, 2)
    # Chirp 3, rotation 3, 3,682 later: the floor is reloaded; a burst open at the chirp end.
    s3 = b.chirp(s2 + 3682, 3, bursts=[(3, 470, 511, 30000)])
    # An early chirp of 40 samples that the framing closes as short; the gain steps back.
    b.noise = 300
    b.chirp(s3 + 3000, 0, count=40, accepted=False)
    # Chirp 4, 3,683 after chirp 3: second review case 4, channel 0 marks 100-220, channel 3 110-235.
    b.commit(s3 + 3300, thr_on=0x44, slope=[4000, 5700, 8100, 11500, -4000, -5700, -8100, -11500])
    s4 = b.chirp(s3 + 3683, 0, targets=[(0, 100, 220, 16000), (3, 110, 235, 14000)])
    # Chirp 5, 3,684 later: a short chirp of 300 samples whose candidate is open at its end.
    s5 = b.chirp(s4 + 3684, 1, count=300, bursts=[(1, 262, 299, 16000)])
    # Chirp 6, 3,685 later: one sample late by a cycle, one early, candidate of Li = 128.
    # Samples 151 and 284 arrive SMP_GAP_MIN cycles after the one before, right after
    # channel 2 enters and leaves its burst, so the threshold levels are used at their earliest.
    b.commit(s5 + 3000, floor_shift=3, thr_off=0x20)
    s6 = b.chirp(s5 + 3685, 2, shift={151: -1, 200: 1, 284: -2, 301: -1}, targets=[(2, 150, 282, 16000)])
    # Chirp 7, 3,686 later: candidate of Li = 129, blanked as long; FLOOR_MIN above the noise.
    b.commit(s6 + 3200, floor_min=600)
    s7 = b.chirp(s6 + 3686, 3, targets=[(0, 250, 383, 16000)])
    # Chirp 8, 3,680 later: sample 2 a cycle early, so no rotation matches and rotation 0 is used.
    b.commit(s7 + 3300, floor_min=64, floor_shift=1, thr_on=0x30, thr_off=0x30)
    s8 = b.chirp(s7 + 3680, 1, shift={2: -1}, bursts=[(1, 40, 70, 16000)])
    # Chirp 9, 3,683 later: its job waits in the slot, so chirp 10's candidate overruns.
    s9 = b.chirp(s8 + 3683, 0, bursts=[(2, 20, 50, 16000), (0, 480, 500, 16000)])
    s10 = b.chirp(s9 + 3684, 2, bursts=[(3, 30, 50, 16000)])
    # Chirp 11, 3,681 later: bursts on two channels overlapping in part, channel 3 a copy of
    # channel 2, so the reference is the lower of two equal peaks.
    b.commit(s10 + 3100, floor_shift=7, thr_on=0x40, thr_off=0x28)
    s11 = b.chirp(s10 + 3681, 3, bursts=[(1, 300, 340, 12000), (2, 320, 360, 16000)], same={3: 2})
    # Chirp 12, 3,680 later: one burst on four identical channels, reference channel 0.
    s12 = b.chirp(s11 + 3680, 0, bursts=[(0, 200, 230, 16000)], same={1: 0, 2: 0, 3: 0})
    # Chirp 13, 3,680 later: no burst.
    s12 = b.chirp(s12 + 3680, 0)
    # Chirp 14, 3,680 later, no noise and FLOOR_MIN above the floor, so floor_eff = 600:
    # on at 16*avg > 38400 (avg 2400), off at 16*avg < 19200 (avg 1200). Channel 0 holds
    # avg = 1200 in its burst and stays in it; channel 2 holds avg = 2400 and stays idle.
    # Channel 1 enters at 307 and falls to avg 1500 at 308; channel 3 leaves at 145 and
    # rises to avg 1500 at 146. Samples 105, 146, 201 and 308 arrive SMP_GAP_MIN cycles
    # after the one before, the first sample after a change of state.
    b.commit(s12 + 3300, floor_min=600, floor_shift=7, thr_on=0x40, thr_off=0x20)
    b.noise = 0
    lv = {0: dict([(k, 4000) for k in range(100, 140)] + [(k, 1200) for k in range(140, 200)]),
          1: {300: 16000, 307: 4000, 308: 8000},
          2: dict((k, 2400) for k in range(100, 200)),
          3: dict([(k, 4000) for k in range(100, 140)] + [(146, 8000)])}
    s12 = b.chirp(s12 + 3680, 0, shift={105: -1, 146: -2, 201: -1, 308: -2}, levels=lv)
    # Chirp 15, 3,680 later, FLOOR_SHIFT 1: channels 1 and 2 settle at avg 1000, then avg 3990
    # at sample 100 stays just below the on level and lifts the floor, so that avg 4050 at 101,
    # SMP_GAP_MIN cycles later, is below the new level. No burst, so chirp 16's job is taken
    # at two lanes too.
    b.commit(s12 + 3300, floor_shift=1)
    lv = dict((c, dict([(k, 1000) for k in range(0, 100)] + [(100, 24920), (101, 1480)])) for c in (1, 2))
    s12 = b.chirp(s12 + 3680, 0, shift={101: -1}, levels=lv)
    # Chirp 16, 3,680 later: channels 3 and 1 reach equal peaks, channel 3 first; reference 1.
    b.commit(s12 + 3300, floor_shift=7)
    lv = {1: dict((k, 5000) for k in range(320, 360)), 3: dict((k, 5000) for k in range(300, 340))}
    s12 = b.chirp(s12 + 3680, 0, levels=lv)
    # Chirp 17, 3,680 later: noise again; the floor settles with FLOOR_MIN still above it.
    b.noise = 300
    s12 = b.chirp(s12 + 3680, 0)
    b.commit(s12 + 3300, floor_min=64, floor_shift=7, thr_on=0x40, thr_off=0x28)
    if pkg["W_MAX"] * 2 > pkg["LATENCY"] - pkg["DRAIN_LEAD"] - pkg["READY_DELAY"]:
        # Acceptance at its limit, T_s + W_MAX = D and D + 1: a job taken at its own T_r, then a
        # candidate whose T_s is that job's reservation. Two empty chirps let the reservation pass.
        s = s12
        for margin in (0, -1):
            s = b.chirp(s + 3680, 0, targets=[(1, 100, 130, 16000)])
            e7 = slot(130 + 7, 0)
            for gap in range(3680, 3687):
                want = 2 * pkg["W_MAX"] + margin - gap - pkg["LATENCY"] + pkg["DRAIN_LEAD"] + pkg["READY_DELAY"] + e7
                hits = [k for k in range(8, 480) if slot(k, 0) == want]
                if hits:
                    break
            istart = hits[0]
            s = b.chirp(s + gap, 0, targets=[(2, istart + 2, istart + 22, 16000)])
            s = b.chirp(s + 3680, 0)
            s = b.chirp(s + 3680, 0)
        # The same limit one job later: A is taken at its T_r, B at R_A after its own T_r, and C,
        # open at the chirp end, meets R_B + W_MAX = D or D + 1.
        for margin in (0, -1):
            s_a = b.chirp(s + 3680, 0, targets=[(0, 20, 40, 16000)])
            s_b = b.chirp(s_a + 3680, 0, targets=[(1, 132, 160, 16000)])
            t_ra = s_a + slot(40 + 7, 0) + pkg["READY_DELAY"]
            r_b = t_ra + 2 * pkg["W_MAX"]
            for gap in range(3680, 3687):
                s_c = s_b + gap
                t_rc = s_c + slot(pkg["CHIRP_LEN"] - 1, 0) + pkg["READY_DELAY"]
                want = max(t_rc, r_b) + pkg["W_MAX"] + margin - s_c - pkg["LATENCY"] + pkg["DRAIN_LEAD"]
                hits = [k for k in range(380, 500) if slot(k, 0) == want]
                if hits:
                    break
            istart = hits[0]
            s = b.chirp(s_c, 0, targets=[(3, istart + 2, pkg["CHIRP_LEN"] - 1, 16000)])
            s = b.chirp(s + 3680, 0)
            s = b.chirp(s + 3680, 0)
    return b


def main(argv=None):
    parser = argparse.ArgumentParser(description="stream unit bench vectors")
    parser.add_argument("outdir")
    parser.add_argument("--lanes", type=int, default=4, choices=(2, 4))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--engine", default="idle", choices=("idle", "rw"))
    args = parser.parse_args(argv)
    pkg = read_pkg(args.lanes)
    b = build(pkg, args.seed)
    rng = random.Random(args.seed + 7)
    delays = []
    for j in range(64):
        delays.append((rng.randint(1, 30), rng.randint(2100, pkg["W_MAX"] - 10)))
    chirps, info, outputs, detections, blanks, jobs, status = reference(b.samples, b.commits, delays, pkg, args.engine)
    # The job of chirp 9 waits longer than an interval, so chirp 10's candidate finds the slot full.
    for j, job in enumerate(jobs):
        if job["N"] == 9:
            delays[j] = (4300, delays[j][1])
    chirps, info, outputs, detections, blanks, jobs, status = reference(b.samples, b.commits, delays, pkg, args.engine)

    os.makedirs(args.outdir, exist_ok=True)
    with open(os.path.join(args.outdir, "stim.hex"), "w") as f:
        for cyc, word in b.samples:
            f.write("%08x %032x\n" % (cyc, word))
    with open(os.path.join(args.outdir, "cfg.hex"), "w") as f:
        for cyc, cfg in b.commits:
            f.write("%08x %02x %02x %04x %01x %s\n" % (cyc, cfg["thr_on"], cfg["thr_off"], cfg["floor_min"],
                                                    cfg["floor_shift"],
                                                    " ".join("%04x" % (v & 0xFFFF) for v in cfg["slope"])))
    with open(os.path.join(args.outdir, "eng.hex"), "w") as f:
        for d1, d2 in delays:
            f.write("%08x %08x\n" % (d1, d2))
    with open(os.path.join(args.outdir, "exp_out.hex"), "w") as f:
        for cyc, word, n, k in outputs:
            f.write("%08x %032x %04x %04x\n" % (cyc, word, n, k))
    with open(os.path.join(args.outdir, "exp_det.hex"), "w") as f:
        for n, k, chans in detections:
            f.write("%04x %04x %s\n" % (n, k, " ".join("%01x %05x %06x" % (int(b_), a, fl) for b_, a, fl in chans)))
    with open(os.path.join(args.outdir, "exp_job.hex"), "w") as f:
        for job in jobs:
            f.write("%01x %03x %03x %01x %s %04x %08x\n" % (job["set"], job["start"], job["end"], job["ref"],
                                                          " ".join("%04x" % (v & 0xFFFF) for v in job["slope"]),
                                                          job["N"], job["t_r"]))
    with open(os.path.join(args.outdir, "exp_blank.hex"), "w") as f:
        for t_r, bset, lo, hi, n in blanks:
            f.write("%08x %01x %03x %03x %04x\n" % (t_r, bset, lo, hi, n))
    with open(os.path.join(args.outdir, "exp_status.hex"), "w") as f:
        for name in STATUS:
            f.write("%04x\n" % status[name])
    end = max([o[0] for o in outputs] + [j["done"] for j in jobs]) + 200
    with open(os.path.join(args.outdir, "meta.hex"), "w") as f:
        f.write("%08x %08x %08x %08x %08x %08x %08x\n" % (len(b.samples), len(outputs), len(jobs), len(b.commits),
                                                        end, len(detections), len(blanks)))

    print("gen_stream: lanes %d engine %s: %d samples, %d chirps, %d outputs, %d jobs, end %d"
          % (args.lanes, args.engine, len(b.samples), len(chirps), len(outputs), len(jobs), end))
    for e in info:
        bursts = ", ".join("%d-%d" % (x["start"], x["end"]) for x in e["bursts"]) or "none"
        margin = "" if e.get("margin") is None else " margin %d" % e["margin"]
        li = "" if not e["bursts"] else " Li %d" % (e["bursts"][0]["iend"] - e["bursts"][0]["istart"] + 1)
        print("  chirp %2d S %6d rot %d C %3d bursts %-24s outcome %s%s%s" % (e["N"], e["S"], e["rot"], e["count"],
                                                                              bursts, e["outcome"], li, margin))
    print("  status " + " ".join("%s=%d" % (n, status[n]) for n in STATUS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
