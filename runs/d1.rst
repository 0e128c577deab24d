=====================================
D1: trunk and taps, gates at the taps
=====================================

``make signoff`` in a clean clone at ``8033838`` (the flow of trial T7 with
the SRAM hold margin at 0.20 ns), started from release 1.0's placement
database, which P9 showed to rebuild bit for bit. 8 threads, from 09:59 to
13:02 for the sign-off run (3 h 3 min), beside run D2 from 10:25.

Cause
=====

Release 1.0's clock tree gave 2.997 ns of mean insertion and 0.680 ns of
spread at slow, 3,774 hold delay cells and clock pins of 147 and 182 fF
(block plan, Clocks).

Fix
===

The clock trunk and 16 taps of ``flow/clock_trunk.tcl``, clock gates moved
up to their tap at most, pads for gated branches and early taps, the SRAM
clock pins moved before the balance, the port budgets read after the clock
edits, a port buffer on ``ring_clk``, scan chains ordered by clock leaf, and
0.20 ns of extra SRAM hold margin in place of 0.40 (trials T1 to T7).

Results
=======

::

    FAIL  rebuilt      1 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 703 s
    PASS  clocks       16 of 16 items passed, 847 s
    SIGNOFF FAIL rim (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record

Every sign-off check passed but rebuilt, which compares the committed views
(release 1.0's) with D1's. The lock check was not applicable in the clone,
which has no locked copy beside it. The views check, scan flush and
four-state check passed; the strict antenna deck did not (below).

==========================================  ============  ============
Figure (sign-off, or ``make measure``)      Release 1.0   D1
==========================================  ============  ============
Setup WNS, func slow, ns                    +0.167        +0.229
Hold WNS, fast, ns                          +0.073        +0.077
clk insertion mean at slow, ns              2.997         2.319
clk spread at slow, ns                      0.680         0.745
ring_clk mean and spread at slow, ns        1.164, 0.223  1.185, 0.216
SRAM clock against the clk mean, slow, ns   -0.440 to     -0.701 to
                                            -0.241        -0.378
Port registers, worst offset at slow, ns    0.168         0.270
Clock power, workload, mW                   50.85         57.70
Total power, workload, mW                   106.76        113.24
clk tree cells (``make clock-census``)      4,217         5,148
clk tree wire, um                           460,694       418,129
Hold delay cells (``make hold-cells``)      3,774         1,701
Placed cells                                110,733       109,512
==========================================  ============  ============

The mean insertion met its aim and the spread did not. The 1,200 registers
behind the two raw ports' queue gates arrive 0.35 ns after the others, because
those gates and their own trees (0.80 to 0.85 ns) are deeper than their
tap's tree and may not move above the tap. Two port registers lie 0.268 and
0.270 ns from the mean at slow, over 3% of the period (0.261 ns) and within
sign-off's allowance of 500 ps for a block with macros.

The clock network took 6.85 mW more than release 1.0's. The tree builder
put 1,227 dummy loads on the 16 tap trees and the gate trees (631 on release
1.0's single tree) and 3,997 tree buffers (3,630).

Not checked
===========

- D1 did not start from synthesis, and its views are not committed.
- The strict antenna deck found 10 markers (Ant.b on Metal3 to TopMetal2)
  at the CLK input of ``u_east/u_det1/u_win_cg/u_cell``, a clock gate moved
  up its tap's tree onto ``clknet_1_0_0_clk_tap_5_1_clk``. Sign-off's
  antenna check passed.
