============================================================
D4: D3's tree with ring_clk at full strength, antenna round
============================================================

Commit ``be10aa2``, in a clean clone with release 1.0's placement database
and the flow's stage stamps copied in (placement equals P8's, as P9 and R1
showed), 8 threads. ``make signoff`` ran from the tree stage to the end from
00:11 to 02:31 on 2026-12-26 (UTC), 2 h 20 min, beside the stand-in run of
the kit's extra DRC rules (``runs/r1.rst``, Extra DRC rules), which used one
to two cores and up to 9.8 GB.

Cause
=====

D3 (run record D3) met the clock-power aim but built ``ring_clk``'s tree in
the same call as the taps' trees, with sg13g2_buf_4 leaves (1.198 ns mean,
0.261 ns spread against release 1.0's 1.164 and 0.223), and left one net at
a ratio of 200.24 on the strict antenna deck, which the ECO's antenna rounds
never opened because OpenROAD's check passed it.

Fix
===

- ``ring_clk``'s own call to the tree builder failed in one session (trial
  T15: CTS-0065, or a crash after ``reset_cts_config``), so ``post_cts.tcl``
  walks the tree below ``ring_clk`` and its gates by query and swaps its 70
  buffers to sg13g2_buf_16, as the stock tree has them, before the clock
  edits and timing repair.
- The ECO's first antenna round runs ``repair_antennas -ratio_margin 30``
  whatever ``check_antennas`` says; later rounds only on a failing check.
  In D4 it found nothing to repair in either ECO pass (0 diodes).

Results
=======

::

    FAIL  rebuilt      1 of 3 items passed, 0 s
    ERROR mutants      0 of 1 items passed, 36 s
            error run: the bench did not start: prlimit: failed to execute build/signoff/final/mutants/bench0/test=workload.sh: Text file busy
    SIGNOFF FAIL rim (not signed off): 27 passed; failed: mutants, rebuilt; not applicable: lock, frozen, levels, faults, record
    VIEWS PASS
    CHAIN 7 ring_clk report 630 measured 630 compared 3398 mismatches 0
    SUMMARY xcheck: 29247 core and 6358 ring cycles checked, 0 X/Z values, 0 residual mismatches, 0 other failures
    antenna: 0 markers
    ANTENNA PASS

Every other sign-off check passed (``runs/signoff_d4.txt``, with the
clone's folder taken out of the one path that named it). Rebuilt compared release 1.1's
committed views with D4's. The mutants check stopped at its first bench
start on a busy script file, with sign-off's other checks and the project's
own running beside it; ``signoff run --only mutants`` on the same checkout
then passed, 2 of 2 items (``runs/signoff_d4_mutants.txt``). The RTL and the
bench are release 1.0's. Of the project's own checks, the views check
(0.035 ns), the scan flush of all eight chains, the four-state check and the
strict antenna deck (0 markers) passed. With D4's views copied into the
clone's ``views/``, ``--only rebuilt`` passed, 3 of 3.

==========================================  ============  ============  ============  ============
Figure (sign-off, or the make target)       Release 1.0   Release 1.1   D3            D4
==========================================  ============  ============  ============  ============
Setup WNS, func slow, ns                    +0.167        +0.342        +0.208        +0.256
Setup WNS, shift slow, ns                   +3.525        +2.970        +2.868        +3.008
Hold WNS, fast and slow, ns                 +0.073,       +0.079,       +0.059,       +0.063,
                                            +0.248        +0.278        +0.239        +0.248
clk mean insertion, slow, ns                2.997         2.436         2.469         2.449
clk spread, slow, ns                        0.680         0.484         0.402         0.402
clk mean and spread, fast, ns               1.375, 0.337  1.119, 0.215  1.131, 0.183  1.120, 0.184
ring_clk mean and spread, slow, ns          1.164, 0.223  1.175, 0.215  1.198, 0.261  1.179, 0.213
SRAM clock against the clk mean, slow, ns   -0.44/-0.24   -0.67/-0.36   -0.67/-0.33   -0.68/-0.32
Port registers, worst offset, slow, ns      0.168         0.220         0.236         0.235
Clock pins, slow Liberty, fF                147, 182      17.9, 17.9    17.8, 18.2    17.8, 18.2
Clock power, workload, mW                   50.85         57.89         33.13         33.22
Total power, workload, mW                   106.76        113.39        88.40         88.49
IR drop, %                                  0.089         0.096         0.092         0.092
clk tree cells (``make clock-census``)      4,217         5,172         4,005         4,005
clk tree wire, um                           460,694       419,199       415,436       415,475
Hold delay cells (``make hold-cells``)      3,774         1,256         1,261         1,249
Placed cells                                110,733       109,074       107,861       107,841
Cell area, um2                              1,917,244     1,896,803     1,834,992     1,836,891
==========================================  ============  ============  ============  ============

The clock figures come from ``make measure`` on the final database with
sign-off's extraction (``runs/measure_d4.txt``), the hold cells from ``make
hold-cells`` (``runs/hold_cells_d4.txt``) and the census from ``make
clock-census`` (``runs/clock_census_d4.txt``), all inside ``make signoff``.

Against the aims of the clock structure (block plan, Clocks):

- Clock network power, 33.22 mW, is 35% under release 1.0's; total power
  88.49 mW. Met.
- The spread, 0.402 ns, misses 0.40 ns by 2 ps, as in D3.
- The mean, 2.449 ns, misses 2.4 ns by 49 ps (release 1.1: 2.436 ns).
- ``ring_clk``: spread 0.213 ns, better than release 1.0's 0.223; mean
  1.179 ns, 15 ps later than release 1.0's, the pin buffer's delay, as in
  release 1.1 (11 ps).
- SRAM lead (at least 0.32 ns), port registers (within 0.235 ns), clock pins
  (at most 18.2 fF), hold cells (1,249) and setup (+0.256 ns) meet their
  aims, and hold is met in both modes at every corner.

Against release 1.1, D4 saves 24.9 mW of workload power and 0.082 ns of
spread, for 13 ps more mean insertion and 0.086 ns less setup slack.

Not checked
===========

- D4 did not start from synthesis. Its views are committed on main as the
  candidate for a release 1.2, which needs ``make signoff`` from a clean
  checkout of that commit and ``--release``; neither has run.
- The strict antenna deck passed without the first round adding a diode, so
  that round's margin is not shown to cure a net like D3's.
- The SRAM input hold slack was not read on D4 apart from sign-off's hold
  check.
