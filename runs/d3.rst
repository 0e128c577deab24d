====================================================
D3: leaf buffers, no dummy loads, feeds by insertion
====================================================

Commit ``b477c7b``, the flow of trial T14, in a clean clone with release
1.0's placement database copied in (P9 and R1 showed that synthesis,
floorplan and placement rebuild bit for bit), 8 threads, beside run R1.
The flow ran from the tree to the GDS from 14:58 to 16:54, stopped from
15:03 to 15:48 so that D3's sign-off run would not meet R1's. ``make
signoff`` then rebuilt synthesis and placement, because the clone had no
stamps of the flow's configuration sections; it was stopped in the tree
stage at 17:15 (the rebuilt placement database equalled P8's), the stamps
were written and the stage files touched in order, and ``make signoff`` ran
from sign-off's extraction of the first route, from 17:16 to 18:40, stopped
again from 18:03 to 18:09 for R1's release run. The figures below are of
that database.

Cause
=====

D2 missed three clock aims (run record D2): the clock network took 57.89 mW
against release 1.0's 50.85 mW, with 1,227 dummy loads and every tree cell an
sg13g2_buf_16; the spread was 0.484 ns, its top end the registers behind
``u_west/u_det1``'s window gate, which shared a feed and its pads with eight
queue gates of deeper own insertion; the mean was 2.436 ns.

Fix
===

- The tree builder runs with ``-dont_use_dummy_load``, ``-buf_list
  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}``, ``-root_buf sg13g2_buf_16`` and
  ``-sink_clustering_buffer sg13g2_buf_4`` (``RIM_CTS_FLAGS``, trials T11 to
  T13).
- Deep clock gates share a feed only with gates whose own insertion lies
  within half a pad delay of the group's first, at most eight to a feed
  (``flow/clock_gates.tcl``). At the tree: 11 feeds with 17 pads (D2: 6 and
  7), 34 pads ahead of the taps.

Results
=======

::

    FAIL  rebuilt      1 of 3 items passed, 0 s
    SIGNOFF FAIL rim (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record
    VIEWS PASS
    CHAIN 7 ring_clk report 630 measured 630 compared 3398 mismatches 0
    SUMMARY xcheck: 29247 core and 6358 ring cycles checked, 0 X/Z values, 0 residual mismatches, 0 other failures
    antenna: 8 markers
    ANTENNA FAIL

Every sign-off check passed but rebuilt, which compared release 1.1's
committed views with D3's; the lock check had no locked copy beside the
clone (``runs/signoff_d3.txt``). Of the project's own checks, the views check
(0.035 ns), the scan flush of all eight chains and the four-state check
passed; the strict antenna deck failed (below). ``make signoff`` ended with
exit status 2.

==========================================  ============  ============  ============
Figure (sign-off, or the make target)       Release 1.0   Release 1.1   D3
==========================================  ============  ============  ============
Setup WNS, func slow, ns                    +0.167        +0.342        +0.208
Setup WNS, shift slow, ns                   +3.525        +2.970        +2.868
Hold WNS, fast and slow, ns                 +0.073,       +0.079,       +0.059,
                                            +0.248        +0.278        +0.239
clk mean insertion, slow, ns                2.997         2.436         2.469
clk spread, slow, ns                        0.680         0.484         0.402
clk mean and spread, fast, ns               1.375, 0.337  1.119, 0.215  1.131, 0.183
ring_clk mean and spread, slow, ns          1.164, 0.223  1.175, 0.215  1.198, 0.261
SRAM clock against the clk mean, slow, ns   -0.44/-0.24   -0.67/-0.36   -0.67/-0.33
Port registers, worst offset, slow, ns      0.168         0.220         0.236
Clock pins, slow Liberty, fF                147, 182      17.9, 17.9    17.8, 18.2
Clock power, workload, mW                   50.85         57.89         33.13
Total power, workload, mW                   106.76        113.39        88.40
IR drop, %                                  0.089         0.096         0.092
clk tree cells (``make clock-census``)      4,217         5,172         4,005
clk tree wire, um                           460,694       419,199       415,436
Hold delay cells (``make hold-cells``)      3,774         1,256         1,261
Placed cells                                110,733       109,074       107,861
Cell area, um2                              1,917,244     1,896,803     1,834,992
==========================================  ============  ============  ============

The clock figures come from ``make measure`` on the final database with
sign-off's extraction (``runs/measure_d3.txt``), the hold cells from ``make
hold-cells`` (``runs/hold_cells_d3.txt``) and the census from ``make
clock-census`` (``runs/clock_census_d3.txt``), all inside ``make signoff``.

Against the aims of the clock structure (block plan, Clocks):

- Clock network power, 33.13 mW, is 35% under release 1.0's and 43% under
  release 1.1's; total power falls by 25 mW to 88.40 mW. The aim is met.
- The spread, 0.402 ns, misses 0.40 ns by 2 ps (release 1.1: 0.484 ns).
- The mean, 2.469 ns, misses 2.4 ns by 69 ps, 33 ps later than release 1.1:
  sg13g2_buf_4 leaf buffers are slower than the sg13g2_buf_16 that the tree
  builder put there before, and the pads follow the latest tap.
- ``ring_clk`` is worse than release 1.0: mean 1.198 against 1.164 ns and
  spread 0.261 against 0.223 ns. Its tree is built in the same call as the
  taps' trees, so it took the same leaf buffers.
- SRAM lead (at least 0.33 ns), port registers (within 0.236 ns), clock pins
  (at most 18.2 fF), hold cells (1,261) and setup (+0.208 ns) meet their aims.

Strict antenna deck
===================

The 8 markers are one gate input, counted on Metal4, Metal5, TopMetal1 and
TopMetal2 for its two gate polygons: pin A of ``place35092``
(sg13g2_buf_1, a placement repair buffer at 3,108.0, 895.9 um) on net
``net35105``, with a cumulative ratio of 200.24 against the limit of 200
(152.5 of it on Metal3) and no diode. The flow's own check passed the net,
so the ECO's antenna rounds, which stop as soon as that check passes, never
repaired it: their 30% margin applies only in a round that the check
opens. A first antenna round that always runs with the margin would put a
diode there.

Not checked
===========

- D3 did not start from synthesis, and its views are not committed: it is
  not a release candidate. It fails the strict antenna deck.
- The SRAM input hold slack was not read on D3 (D2's probe, by hand), and
  the source of the spread's ends was not traced.
- The tree stage's log file in the clone is the stopped second pass's; the
  first pass's tree log survives only in the run's console output, and its
  database (written at 15:58) is the one that was routed.
