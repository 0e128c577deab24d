============================================
R4: release 1.4, a diode at the antenna flop
============================================

Release 1.3 (run R3) passed sign-off, but the strict antenna deck, an own
check, found 10 markers (Ant.b, Metal3 to TopMetal2) on two gate polygons
inside ``u_dechirp/g_lane[3].k2_q[13]``, so ``make signoff`` ended failing.
Run R4 puts a diode there by a scripted ECO round on R3's final database and
signs the result off. The RTL and every other stage are release 1.3's.

Cause
=====

R3's record named the flop's scan input. The polygons are those of its
``D`` input, net ``u_dechirp/_00466_`` (two pins). The deck and OpenROAD's
check read the same wire ratios on that net, Metal2 71.40 and Metal3 128.01
of the gate area, but the deck also counts the cell's own Metal1 (0.95)::

    [#m1_ratio] float: 0.954022988506
    [#m2_ratio] float: 71.3965517241
    [#m3_ratio] float: 128.014588859
    [#sum_m1_m3] float: 200.365163572

OpenROAD's cumulative ratio on Metal3 is 199.41 against 200, so it passes,
and both antenna rounds of the ECO stage left the net alone. Why their
``repair_antennas -ratio_margin 30`` did not take a net at 99.7% of the limit
was not read. The Metal4 to TopMetal2 markers repeat the same sum.

Fix
===

``make eco-diodes`` (``flow/eco_diodes.tcl``, called by ``flow/eco.tcl``)
runs the strict deck on the given variant's GDS and reads its markers. Each
marker must lie inside exactly one cell, and the diode goes on that cell's
input net with the highest cumulative ratio in OpenROAD's check. Every other
cell is locked during legalisation, so only the diode moves, and only its
net is rerouted. ``make signoff`` now runs it after the second timing round,
and the final variant is ``eco2_antenna_diodes``. The round's log::

    ECO: u_dechirp/g_lane\[3\].k2_q\[13\]$_DFF_PN0_/SCD on u_fft/u_peak/cand_key\[5\], cumulative ratio 30.69
    ECO: u_dechirp/g_lane\[3\].k2_q\[13\]$_DFF_PN0_/D on u_dechirp/_00466_, cumulative ratio 242.74
    ECO: diode rim_eco_diode_1 on u_dechirp/_00466_ beside u_dechirp/g_lane\[3\].k2_q\[13\]$_DFF_PN0_
    ECO: 2 marker polygons, 1 diodes
    ECO: 1 nets to route again

The diode moved 1.4 um in legalisation. The detailed router cleared 698
violations in three passes and ended with none, and OpenROAD's antenna
check found no violation.

Run
===

R4 ran in R3's clone, with R3's databases, at ``6529d0b``: ``make
eco-diodes ECO_VARIANT=eco2_antenna`` from 23:31 (the strict deck took
2,158 s beside run R5's synthesis and placement; the ECO round and its
report and GDS steps ended at 00:31), then ``make signoff-views``. Its views
were committed at ``8d502d1`` and ``make signoff-checks`` ran from 00:43.
The sign-off run (``runs/signoff_r4.txt``)::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 431 s
    PASS  drc          3 of 3 items passed, 1952 s
    SIGNOFF PASS rim: 30 passed; not applicable: frozen, levels, faults, record

Every own check passed beside it: the views check (0.039 ns, ``res_dat[101]``
setup at slow), the scan flush of all eight chains with 0 mismatches, the
four-state check, ``make measure`` (``runs/measure_r4.txt``), ``make
clock-census`` (``runs/clock_census_r4.txt``), ``make hold-cells``
(``runs/hold_cells_r4.txt``) and the strict antenna deck::

    antenna: klayout took 2628 s
    antenna: 0 markers
    ANTENNA PASS

Figures
=======

======================================  ==============  ==============
Figure (sign-off, or the make target)   Release 1.3     Release 1.4
======================================  ==============  ==============
Strict antenna deck, markers            10              0
Setup WNS, func slow, ns                +0.0684         +0.0683
Setup WNS, shift slow, ns               +2.483          +2.483
Recovery WNS, shift slow, ns            +2.218          +2.219
Hold WNS, fast, ns                      +0.0306         +0.0307
Hold WNS, slow, ns                      +0.185          +0.185
Power, workload, mW                     57.83           57.83
Clock network power, mW                 23.66           23.66
IR drop, %                              0.103           0.103
Placed cells                            107,651         107,652
Wire, um                                5,978,335       5,978,420
Clock wire, um                          540,418         540,504
Hold delay cells                        2,689           2,689
Views check, largest difference, ns     0.039           0.039
======================================  ==============  ==============

The clock wire grew by 86 um because the router's repair around the new
wire also rerouted parts of nearby clock nets. The clock insertion figures
of ``make measure`` moved by 1 ps at most (``runs/measure_r4.txt``).

R3's figure of +2.218 ns for shift at slow is the recovery check of
``rst_n`` at ``u_eng`` word registers. The setup check proper reads
+2.483 ns (``rst_n`` to the cloned gate ``clone_1_u_seq/u_det_cg/u_cell``)
in R3's release run and in R4.

Release run
===========

``signoff run signoff/rim.toml -D variant=eco2_antenna_diodes --release``
in the clone, whose files then equalled ``9a615fe`` (the views of
``8d502d1`` and the record that ``make signoff-checks`` wrote), from 01:29
to 01:56 (``runs/signoff_release_r4.txt``)::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rim: 31 passed; not applicable: frozen, levels, faults

Release 1.4 is commit ``9a615fe`` with this verdict.

Not run
=======

- R4 is a round on R3's database. Run R5, ``make signoff`` from a clean
  checkout of ``6529d0b``, started at 23:33 to rebuild it from nothing.
  Its synthesis netlist and its floorplan, placement, tree, routed and
  final databases equal R3's by checksum, and its base GDS differs only in
  the time stamps of 340 library and structure records. Its ``eco``,
  ``eco_antenna``, ``eco2`` and ``eco2_antenna`` databases and netlists
  equal R3's as well, the last written at 04:04. At the landing it was in the strict
  deck of its diode round, about 1 h 45 min short of its end, so the diode
  round, the views and the checks have not been repeated from a clean
  checkout. Its diode round ended later beside run R6 (run record R6).
- The kit's extra DRC rules ran only as the windowed stand-in: ``make
  drc-extra-windows`` on R4's GDS from 02:02, beside R5, ended in 29 min
  with 0 markers in 64 windows (``runs/drc_extra_windows_r14.txt``). One
  run over the whole die and the SRAMs' insides remain unchecked.
