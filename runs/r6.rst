======================================================
R6: make signoff from a clean checkout of release 1.4
======================================================

Release 1.4 (``9a615fe``) had been built in pieces in one clone: run R3's
``make signoff`` from a clean checkout of ``b4511ba`` through the first ECO
round, the second timing round at ``dacc89f``, then run R4's diode round,
views and checks at ``6529d0b``. Run R6 is the one command the Statement of
Work asks for (Verification and sign-off): ``make signoff`` from a clean
checkout, every level, ECO rounds included, the command and the own checks.

Run
===

A clean clone of ``6c3ba87``, whose files differ from ``9a615fe``'s only in
the README, ``doc/integration.rst`` and ``runs/`` (release 1.4's recipe,
RTL, constraints, flow and views), with the locked folder beside it,
``make signoff`` on 8 threads from 05:04 to 11:30 on 2026-12-27 (UTC),
6 h 26 min. Until 06:07 the machine also ran the rest of run R5's diode
round (below), at a lower priority; after that R6 ran alone.

======================================================  ========
Step                                                    Time
======================================================  ========
Synthesis, floorplan, placement                         19 min
Tree (``do-cts``)                                       40 min
Global route                                            17 min
Detailed route and antenna reroute                      64 min
Fill, final report, GDS                                 10 min
Sign-off's extraction, first ECO round, antenna round   67 min
Second timing round (``make signoff-eco2``)             63 min
Diode round (``make eco-diodes``), report, GDS          58 min
Sign-off's extraction of the final variant, views       8 min
Sign-off run beside the own checks                      40 min
======================================================  ========

In the last step the sign-off run took 28 min and the strict antenna deck
2,273 s. In the diode round the strict deck took 2,005 s.

Result
======

::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  slack        39 of 39 items passed, 630 s
    PASS  lvs          11 of 11 items passed, 1545 s
    PASS  drc          3 of 3 items passed, 1698 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rim: 30 passed; not applicable: frozen, levels, faults, record
    VIEWS PASS
    CHAIN 7 ring_clk report 630 measured 630 compared 3404 mismatches 0
    SUMMARY xcheck: 29247 core and 6358 ring cycles checked, 0 X/Z values, 0 residual mismatches, 0 other failures
    antenna: 0 markers
    ANTENNA PASS

The views check's largest difference was 0.039 ns (``res_dat[*]`` setup at
slow), and all eight chains flushed with 0 mismatches.

The command ended with exit status 0: the sign-off run gave SIGNOFF PASS
with 30 checks, and every own check passed. The whole console output of the
sign-off run is in ``runs/signoff_r6.txt``.

Rebuild of R4
=============

R6 rebuilt R3's and R4's databases exactly. By checksum (sha1), its
synthesis netlist and its floorplan, placement, tree, routed and final
databases of the flow equal R3's, and so do the ``eco``, ``eco_antenna``,
``eco2`` and ``eco2_antenna`` databases; its ``eco2_antenna_diodes``
database, netlist and DEF equal R4's. The GDS files equal R4's once the time
stamps of their 340 library and structure records are set aside. The strict
deck of the diode round found the same 10 markers, and the round put the same
diode, ``rim_eco_diode_1`` on ``u_dechirp/_00466_``. The rebuilt LEF and both Liberty files equal the committed ones
(``rebuilt`` passes), and ``runs/signoff.csv`` written by ``--record`` is
byte for byte the committed record.

Every one of the 186 figures in sign-off's report equals R4's except the
RTL simulation's run time (8.8 s in R4, 12.0 s in R6), and every item's
text equals R4's apart from build paths. ``make measure`` gave R4's
reports apart from the session times (``runs/measure_r4.txt``), and ``make
clock-census`` (4,791 cells, 540,504 um) and ``make hold-cells`` (2,689
cells) gave R4's lines (``runs/clock_census_r4.txt``,
``runs/hold_cells_r4.txt``). So there is no before-and-after table: release
1.4's figures are unchanged.

R5
==

Run R5, ``make signoff`` from a clean checkout of ``6529d0b``, had stopped
in its diode round when release 1.4 landed (run record R4). Its remaining
diode round, ``make eco-diodes ECO_VARIANT=eco2_antenna`` in its clone, ran
from 05:05 to 06:07 beside R6: the strict deck took 2,053 s and found the
same 10 markers, and the round's database, netlist and DEF equal R4's by
checksum. R5's views and checks were not run: at ``6529d0b`` the committed
views are release 1.3's, so sign-off's ``rebuilt`` check would fail by
construction.

Not run
=======

- ``--release`` was not run again: R6's final database and views equal
  R4's, on which ``--release`` gave SIGNOFF PASS with 31 checks
  (``runs/signoff_release_r4.txt``).
- The kit's extra DRC rules ran only as the windowed stand-in on R4's GDS
  (``runs/drc_extra_windows_r14.txt``), which R6's equals.
