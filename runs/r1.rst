===================================================
R1: make signoff from a clean checkout, release 1.1
===================================================

Commit ``0905db8`` (run D2's flow and views), ``make signoff`` in a clean
clone with the locked files beside it, 8 threads, from 14:35 to 17:48
(3 h 13 min). From 14:58 the machine also ran run D3 at 8 threads, which
was stopped from 15:03 to 15:48 so that the two sign-off runs would not meet.

======================================  ========
Step                                    Time
======================================  ========
Synthesis, floorplan, placement         18 min
Tree (``do-cts``)                       14 min
Global route                            13 min
Detailed route                          45 min
Fill, final report, GDS                 8 min
Sign-off's extraction of the route      5 min
ECO stage and its report and GDS        31 min
ECO antenna round with report and GDS   19 min
Sign-off's extraction, final, views     6 min
Sign-off run beside the own checks      34 min
======================================  ========

In the last step the sign-off run took 23 min and the strict antenna deck
33 min (1,957 s). The command's peak resident memory was 11.0 GB, in one
process.

Result
======

::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        39 of 39 items passed, 472 s
    PASS  clocks       16 of 16 items passed, 712 s
    PASS  lvs          11 of 11 items passed, 1235 s
    PASS  drc          3 of 3 items passed, 1358 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rim: 30 passed; not applicable: frozen, levels, faults, record
    VIEWS PASS
    CHAIN 7 ring_clk report 630 measured 630 compared 3398 mismatches 0
    SUMMARY xcheck: 29247 core and 6358 ring cycles checked, 0 X/Z values, 0 residual mismatches, 0 other failures
    antenna: 0 markers

The command ended with exit status 0: the sign-off run gave SIGNOFF PASS and
every own check passed. The whole console output of the sign-off run is in
``runs/signoff_r1.txt``; ``runs/signoff.csv`` is the record it wrote.

R1 rebuilt D2 exactly. Synthesis, placement, the tree, the detailed route and
the final database of the flow have the same checksums as D2's (the global
route database differs by 112 bytes, its log only in the checksum line), the
LEF and both Liberty files equal the committed ones byte for byte, and every
figure of the sign-off run, of ``make measure``, ``make clock-census`` and
``make hold-cells`` equals D2's (run record D2).

Release run
===========

``signoff run signoff/rim.toml -D variant=eco_antenna --release`` on R1's
database in its clone, from 17:48 to 18:09 (21 min), after the record that
``make signoff`` wrote (``runs/signoff_release_r1.txt``)::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rim: 31 passed; not applicable: frozen, levels, faults

Release 1.1 is commit ``0905db8`` with this verdict. Its main figures:

=========================================  ============  ============
Figure (sign-off, or the make target)      Release 1.0   Release 1.1
=========================================  ============  ============
Setup WNS, func slow, ns                   +0.167        +0.342
Setup WNS, shift slow, ns                  +3.525        +2.970
Hold WNS, fast, ns                         +0.073        +0.079
Hold WNS, slow, ns                         +0.248        +0.278
Power, workload, mW                        106.76        113.39
Clock network power, workload, mW          50.85         57.89
IR drop, %                                 0.089         0.096
clk mean and spread, slow, ns              2.997, 0.680  2.436, 0.484
clk mean and spread, fast, ns              1.375, 0.337  1.119, 0.215
ring_clk mean and spread, slow, ns         1.164, 0.223  1.175, 0.215
Clock pins, slow Liberty, fF               147, 182      17.9, 17.9
Hold delay cells                           3,774         1,256
Cell area, um2                             1,917,244     1,896,803
Views check, largest difference, ns        0.032         0.037
=========================================  ============  ============

Extra DRC rules
===============

``make drc-extra`` in R1's clone on release 1.1's GDS, after R1, its release
run and run D3 had ended, with nothing else running on the machine: the
sign-off drc check alone, from a copy of ``signoff/rim.toml`` that differs
only in ``decks.extra_rules = true``. Started at 18:44. The check splits the
decks into parts, each a KLayout process of one thread:

==============  ==========================  ============  ========
Part            Rules                       Time          Markers
==============  ==========================  ============  ========
front, back,    main rules                  10, 8, 11     0
wells                                       min
extra1, 2, 3    latch-up (LU), one each     17, 21, 20    0
                                            min
extra5          slots, fill-layer rules     10 min        0
extra0          front-end rules beyond      not ended     -
                the main parts' (181)
extra4          latch-up (LU), two rules    not ended     -
==============  ==========================  ============  ========

At 3 h 19 min in, parts extra0 and extra4 were still running, each on one
core at full load since 18:49 with a steady 5.4 and 3.6 GB, and the session's
end was near, so the run was stopped there. The machine's memory in use was
at most 22.2 GB (sampled every 30 s). The seven parts that ended found no
marker; the check as a whole did not end, so it is no pass, and the two
parts' markers are unknown.

Second attempt
--------------

``make drc-extra`` again on the same GDS in the same clone, alone on the
machine, from 22:22 to 23:43 on 2026-12-25 (UTC). The seven parts ended as
before with 0 markers: front 10 min, back 9, wells 11, extra1 17, extra2 21,
extra3 20, extra5 11. Parts extra0 and extra4 again ran on one core each with
a steady 5.4 and 3.6 GB. Stack samples 25 minutes apart (gdb, attached for a
second) found extra0 in a flat distance check and extra4 in a flat
interacting step of a compound check, both times at the same resident size.
The check runs these parts in flat mode on one thread (their command lines
in ``build/signoff/drc_extra/drc``), where its main parts run distance
checks in tiles; the kit's own runner runs the same deck in deep mode. The
run was stopped after 1 h 21 min, with memory in use at most 22.3 GB, and
the deep-mode run below was started.

Kit's deck in deep mode
-----------------------

``flow/drc_extra_kit.sh`` in mode deep (``make drc-extra-deep``) runs the kit's
extra-rule deck, unchanged, in the kit's default deep mode on 8 threads on
the same GDS (``6_final.gds`` of R1's final variant). Started at 23:44; trial
T15, run D4 and a CI dry run ran beside it from 23:45. After 1 h it used one to one
and a half cores and 9.8 GB, and from then on its resident size did not
change. A stack sample at 3 h 45 min found one worker thread in a compound
check (a Boolean of edges inside a logical condition) on one cell's
context, the other workers idle. It had not ended after 3 h 54 min and was stopped
at 03:38 on 2026-12-26, before the session's landing. It writes its rule lines only at
the end, so which rules had run is unknown.

So the extra rules have ended on this die in neither mode: sign-off's flat
parts extra0 and extra4 (3 h 19 min and 1 h 21 min) and the kit's deep
run (3 h 54 min). The seven parts that ended found 0 markers; the rules of
extra0 (181 front-end rules, Third attempt below) and extra4 (LU.c, LU.c1)
are unchecked. The self-test of ``make drc-extra-deep`` at ``32e6bac`` (a 0.50 um NWell)
gives one NW.a marker and DRC FAIL in 4 s. A next attempt would run the deck
on windows of the die under a terminal, to which KLayout's Ruby writes each
rule's line as it ends, to find the rules that take the time.

Third attempt: the slow steps, and tiled mode
---------------------------------------------

On 2026-12-26 (UTC), beside run R2, sign-off's two parts that never ended
were run again from their command lines of the second attempt, each from a
scratch copy with one line added, ``verbose(true)``, so that KLayout logs
every operation with its time and memory, and under a terminal, so that
each rule's line comes as the rule ends.

- extra0 holds the deck's front-end rules that the main parts leave out:
  wells, Activ, gate, pSD, salicide, contact, the npn, resistor and MOS
  device rules, pad, seal ring, MIM and LBE, 181 rules. Its derived layers
  took 10 min (5.3 GB), the first sixteen rules (NW.a to NBLB.d) ended at
  once with 0 markers, and Act.c (Activ drain/source extension 0.23 um, an
  enclosure of GatPoly by Activ with the projection metric) was still
  running on one core after 39 min, from 04:32 to 05:11, when it was
  stopped.
- extra4 (LU.c, LU.c1) spent its time in one interacting step, N+Activ
  against the abutted substrate ties, which was still running after 17 min
  when it was stopped.
- The same extra4 part with ``tiles(300.um)`` and ``tile_borders(30.um)``
  added, on 4 threads, ended in 16 min (04:46 to 05:02) with 0 markers on
  LU.c and LU.c1; that step took 8 min there (31 min of processor time).
  With 100 um tiles on 2 threads it took 6 min 44 s.

A likely cause, not shown: in the standard-cell rows the tie and Activ
shapes of abutting cells merge into row-long polygons, which a flat step
takes whole for every small shape that touches them, while tiles cut them
into pieces.

``make drc-extra-tiled`` (``flow/drc_extra_kit.sh`` in mode tiled) runs the
kit's whole extra-rule deck, its rules unchanged, with the run mode followed
by ``tiles(100.um)`` and ``tile_borders(30.um)``, on 8 threads. The borders
exceed the deck's longest rule distance (LU.a, 20 um) apart from the pad and
LBE rules (25 to 50 um, and a 150 um sizing of Passiv), whose layers the
block does not have. A shape that lies on a tile edge is reported once for
each tile: its self-test, eleven NWells 0.50 um wide every 25 um, gives 14
NW.a markers at the 11 places (deep mode: 11), and the test wants markers
at all 11 places.

Beside R2 from 05:12, the tiled run was still deriving layers after 40 min,
at 24 GB, and was stopped at 05:53 to keep memory for R2's last step. Alone
from 07:21 it derived its layers and ran the first rules (43 outputs);
from 08:17 or earlier it ran on one core, and a stack sample at 08:38 found
it in a flat Region check (``AsIfFlatRegion::run_check``, polygon against
polygon) called from the deck's own Ruby helper for separations at
intersecting edges, which works on the layers' flat data outside the tiles;
by the count of outputs this was a pSD separation rule (pSD.d or pSD.d1). It
was stopped at 08:39, after 1 h 18 min, with the machine's memory in use at
most 27.9 GB (the process 25.8 GB). The deck writes its rule lines and
report only at the end, so no marker is known.

Windows
-------

``make drc-extra-windows`` (``flow/drc_extra_kit.sh`` in mode windows, with
``flow/drc_extra_windows.py``) removes the SRAM macros, as sign-off's drc
check treats them as black boxes, cuts the die into 300 um windows grown by
30 um margins (64 windows), and runs the kit's deck unchanged, flat on one
thread, on each, eight at a time. A marker counts in the window whose core
holds its centre, so one in two windows counts once; a window whose run
does not print the deck's total fails the check. Rules that reach farther
than the margin (pad and LBE rules) are not served, and the block has none
of their layers.

The first run, from 08:40, ended in 73 s with 134,778 Metal2, Metal3 and
Metal4 minimum-area markers. A marker's shapes against the full GDS showed
the cause: the cutting script deleted each window's cell with its child
cells, which the next windows share, so vias and cells were missing. With
that fixed, the self-test, which now places one NWell cell eleven times,
fails on the old script (markers at 4 places of 11) and passes on the new.

The second run, alone on the machine from 08:43:35 to 09:05:20 (21 min
43 s), ended in all 64 windows, each running all 292 rules of the deck.
The longest window took 230 s and at most 0.97 GB; the machine's memory in
use was at most 5.9 GB. The count (``runs/drc_extra_windows_r11.txt``;
``macros.tsv`` for it was written afterwards by the same code as the
script's cut step, which the script now runs)::

    rule M2.d: 47 markers
    windows: 64 windows, 64 ended, 47 markers at 47 places, 47 of them touching a removed macro's outline
    DRC FAIL

Every marker is M2.d (Metal2 minimum area 0.144 um2) on a Metal2 stub from
the router that reaches 0.355 um into a 2P SRAM's outline at its pin row:
19 at y = 144.4 to 145.045 um (the two southern 2P SRAMs) and 28 at
y = 1034.315 to 1034.96 um (the two northern ones). One was
read against the full GDS: at ``B_DIN<16>`` of the 2P SRAM at x = 3044.7 um
the stub (0.132 um2) overlaps the SRAM's own Metal2 pin
(3044.59 to 3044.85 um, 134.575 to 144.53 um), with which it merges, so the
marker comes from removing the macro; the other 46 were not read one by
one. No other rule of the deck has a marker in any window core, latch-up
rules LU.a to LU.d1 included.

So the kit's extra rules have now run to the end on release 1.1's GDS,
outside the SRAMs, with no marker but the 47 at the removed SRAMs' pins.
The check itself fails as it must while those stand: a stand-in that keeps
the SRAMs' pin shapes, or runs the SRAMs whole and sets aside the markers
inside them, would tell them apart. Release 1.2's GDS has not been run.
