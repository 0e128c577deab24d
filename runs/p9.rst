======================================================
P9: make signoff from a clean checkout of release 1.0
======================================================

Commit ``bd6fbba`` (release 1.0, P8's views committed), ``make signoff`` from a
clean clone, 8 threads, 3 h 14 min in all, from 00:36 to 03:51. The machine
also ran study S1 and an attempt at the kit's extra DRC rules (00:41 to
01:22), and from P9's detailed route on it ran P10 at 8 threads.

======================================  ========
Step                                    Time
======================================  ========
Flow, synthesis to GDS                  1 h 27
Sign-off's extraction, ECO stage        40 min
ECO antenna round with report and GDS   22 min
Sign-off's extraction, final, views     7 min
Sign-off run beside the own checks      39 min
======================================  ========

Within the flow, placement took 15 min, the tree 6 min, global route 14 min,
detailed route 40 min and the final report 8 min. In the last step the
sign-off run took 28 min and the strict antenna deck 35 min.

Result
======

::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 740 s
    PASS  lvs          11 of 11 items passed, 1498 s
    PASS  drc          3 of 3 items passed, 1631 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rim: 30 passed; not applicable: frozen, levels, faults, record
    VIEWS PASS
    CHAIN 7 ring_clk report 630 measured 630 compared 3398 mismatches 0
    SUMMARY xcheck: 29247 core and 6358 ring cycles checked, 0 X/Z values, 0 residual mismatches, 0 other failures
    antenna: 0 markers

The command ended with exit status 0: the sign-off run gave SIGNOFF PASS and
every own check passed. The whole console output of the sign-off run is in
``runs/signoff_p9.txt``.

P9 rebuilt P8 exactly. The clock-tree database has the same checksum, the
final netlist and sign-off's SPEF are identical apart from the SPEF's date
line, the rebuilt LEF and Liberty equal the committed ones (rebuilt passes),
and ``runs/signoff.csv`` written by ``--record`` is byte for byte the one
that P8's release run wrote. Of the 93 figures in sign-off's report, only the
RTL simulation's run time differs from the release run.

=========================================  ============  ============
Figure                                     P8            P9
=========================================  ============  ============
Setup WNS, func slow, ns                   +0.167        +0.167
Hold WNS, fast, ns                         +0.073        +0.073
Hold WNS, slow, ns                         +0.248        +0.248
Power, workload, mW                        106.76        106.76
IR drop, %                                 0.089         0.089
clk insertion mean and spread, slow, ns    2.997, 0.680  2.997, 0.680
Views check, largest difference, ns        0.032         0.032
Hold delay cells                           3,774         3,774
=========================================  ============  ============

Not checked
===========

- The release run (``--release``) was not repeated on P9. Its only addition
  to this run is the release bars, which P8's release run met on the same
  figures.
- The kit's extra DRC rules and the density rules were not run. Sign-off's
  drc with ``decks.extra_rules = true`` was started twice on P8's GDS, which
  is P9's, in a memory cgroup. Under a 14 GB cap the cap stopped the
  sign-off process after 10 min. Under 24 GB it stopped the largest deck
  part (6.5 GB) while three more parts and the sign-off process (4.7 GB)
  ran, with a part left over from the first attempt in the same cgroup. We
  stopped that attempt after 28 min: beside a whole sign-off run, this
  machine's 47 GB would not hold it.
