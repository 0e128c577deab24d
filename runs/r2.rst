===================================================
R2: make signoff from a clean checkout, release 1.2
===================================================

Commit ``bc319a5`` (run D4's flow and views), ``make signoff`` in a clean
clone, 8 threads, from 04:13 to 06:41 on 2026-12-26 (UTC), 2 h 27 min.
Until 05:53 the machine also ran diagnostic runs of the kit's extra DRC
rules on release 1.1's GDS (one to seven cores, up to 24 GB; Extra DRC
rules below).

The clone had the locked files inside it, equal to the committed ones, but
no locked folder beside it, so the sign-off run inside ``make signoff`` gave
SIGNOFF PASS with ``lock`` not applicable (29 checks,
``runs/signoff_r2_nolock.txt``). With the locked folder put beside the clone,
``make signoff-final`` (the same sign-off run with ``--record``, on the same
database) ran again alone from 06:41 to 07:01 (20 min) and gave SIGNOFF PASS
with ``lock`` compared (30 checks, ``runs/signoff_r2.txt``).

======================================  ========
Step                                    Time
======================================  ========
Synthesis, floorplan, placement         14 min
Tree (``do-cts``)                       13 min
Global route                            10 min
Detailed route                          30 min
Fill, final report, GDS                 7 min
Sign-off's extraction of the route      4 min
ECO stage and its report and GDS        17 min
ECO antenna round with report and GDS   17 min
Sign-off's extraction, final, views     8 min
Sign-off run beside the own checks      28 min
======================================  ========

Result
======

::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed
    PASS  slack        39 of 39 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rim: 30 passed; not applicable: frozen, levels, faults, record
    VIEWS PASS
    CHAIN 7 ring_clk report 630 measured 630 compared 3398 mismatches 0
    SUMMARY xcheck: 29247 core and 6358 ring cycles checked, 0 X/Z values, 0 residual mismatches, 0 other failures
    antenna: 0 markers

``make signoff`` ended with exit status 0: its sign-off run gave SIGNOFF
PASS and every own check passed (views check 0.035 ns, scan flush of all
eight chains with 0 mismatches, four-state check, strict antenna deck with
0 markers in 1,682 s, ``make measure``, ``make clock-census``, ``make
hold-cells``). The mutants check, which stopped on a busy script in D4,
passed 2 of 2 inside ``make signoff`` both times.

R2 rebuilt D4 exactly. The databases of the floorplan, placement, tree,
route and final report, and the final databases of the ECO stage and of its
antenna round, have the same checksums as D4's; the three GDS files differ
only in their time stamps (``strmcmp`` finds the final one equal to D4's);
the LEF and both Liberty files equal the committed ones byte for byte
(``rebuilt`` passed and the clone's ``views/`` is unchanged); every figure
of the sign-off run and of ``make measure``, ``make clock-census`` and
``make hold-cells`` equals D4's (run record D4).

Release run
===========

``signoff run signoff/rim.toml -D variant=eco_antenna --release`` on R2's
database in its clone, after the record that ``make signoff-final`` wrote
(``runs/signoff_release_r2.txt``), from 07:01 to 07:21 (20 min), alone::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rim: 31 passed; not applicable: frozen, levels, faults

Release 1.2 is commit ``bc319a5`` with this verdict. Its RTL, bench and
constraints are release 1.1's; its flow and views are run D4's.

Main figures
============

=========================================  ============  ============  ============
Figure (sign-off, or the make target)      Release 1.0   Release 1.1   Release 1.2
=========================================  ============  ============  ============
Setup WNS, func slow, ns                   +0.167        +0.342        +0.256
Setup WNS, shift slow, ns                  +3.525        +2.970        +3.008
Hold WNS, fast, ns                         +0.073        +0.079        +0.063
Hold WNS, slow, ns                         +0.248        +0.278        +0.248
Power, workload, mW                        106.76        113.39        88.49
Clock network power, workload, mW          50.85         57.89         33.22
IR drop, %                                 0.089         0.096         0.092
clk mean and spread, slow, ns              2.997, 0.680  2.436, 0.484  2.449, 0.402
clk mean and spread, fast, ns              1.375, 0.337  1.119, 0.215  1.120, 0.184
ring_clk mean and spread, slow, ns         1.164, 0.223  1.175, 0.215  1.179, 0.213
Clock pins, slow Liberty, fF               147, 182      17.9, 17.9    17.8, 18.2
Hold delay cells                           3,774         1,256         1,249
Clock tree cells, clock wire, um           4,217,        5,172,        4,005,
                                           460,694       419,199       415,475
Cell area, um2                             1,917,244     1,896,803     1,836,891
Views check, largest difference, ns        0.032         0.037         0.035
=========================================  ============  ============  ============

Extra DRC rules
===============

``make drc-extra-windows`` (run record R1, Windows) on R2's final GDS, from
09:10 to 09:33, beside a CI dry run: all 64 windows ended, 1,387 s, at
most 0.95 GB a window (``runs/drc_extra_windows_r12.txt``)::

    rule M2.d: 57 markers
    windows: 64 windows, 64 ended, 57 markers at 57 places, 57 of them touching a removed macro's outline
    DRC FAIL

As on release 1.1's GDS (47), every marker is Metal2 minimum area and
touches a removed SRAM's outline; these 57 were not read one by one. No
other rule of the deck has a marker in a window core.
