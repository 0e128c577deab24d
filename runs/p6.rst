==========================================
P6: closure run from synthesis to sign-off
==========================================

Flow commit ``001cf0e``, 8 threads, ``make final`` from synthesis in 1 h 48 min
(placement 11 min, tree 4 min, global route 12 min, detailed route 69 min,
final report 9 min). P6 carries four fixes from the P5 and P5e records:

- ``u_seq.cst_q`` keeps its RTL encoding (``fsm_encoding = "none"``). Sign-off's
  rtl check passes, with 496 of 44,195 compare points resting on random runs.
  The 22 RTL registers and 13 netlist registers without a partner in P5 were
  the one-hot copies of ``cst_q`` and the registers that synthesis merged
  around it; none is left unreported in P6.
- The 384 SRAM read-data registers are placed in front of their A_DOUT pins
  before global placement (``flow/sram_regs.tcl``).
- The SRAM clock pins are moved 0.3 ns ahead of the register mean after the
  tree (``flow/sram_clock.tcl``: 12 pins, 26 leaf and delay buffers removed).
- Repair margins of 0.15 ns setup and 0.08 ns hold, and no metal fill.

Global route had no overflow (Metal2 49%, Metal3 41%) and the flow read
+0.11 ns of setup. Detailed route ended with 0 violations. On its own
extraction the flow read +0.38 ns at the end.

Sign-off of P6 (``runs/signoff_p6.txt``): DRC main rules, LVS, routing, rtl,
power and IR pass. Four classes failed::

    fail setup/func/slow_1p08V_125C: -0.056391 ns, u_fft/ctl_q[70]$_DFF_PN0_/Q to u_fft/u_bank2/wr_dat_q[20]$_DFFE_PN0P_/D; 1 of 28253 endpoints
    fail hold/func/fast_1p32V_m40C: -0.050295 ns, u_ring/sts_hold_q[196]$_DFF_PN0_/Q to u_eng/g_rsp[0].g_half[1].word_q[12]$_DFF_PN0_/SCD; 8 of 27827 endpoints
    fail slew/func/slow_1p08V_125C: 11 pins over; worst u_fft/u_bank0/u_mem/B_ADDR[7] 0.6908 ns (at most 0.5952)
    fail nets: u_east/net39106 on Metal2 at u_east/_4467_/A (ratio 399.82, at most 200.00)

The SRAM input slews sit on nets whose hold buffers came after the flow's
last repair_design. The antenna net is a 480 um Metal2 run from a placement
buffer into an inv_1, which the flow's single antenna round after detailed
route left.

P6e
===

``make eco ECO_SPEF_DIR=build/spef_p6 ECO_TIMING=1`` on P6 with sign-off's
extraction of P6: 11 nets split (13 buffers), 2 cells upsized, 46 hold
buffers, 470 nets routed again, three antenna rounds, 45 minutes. Sign-off's
timing group on P6e::

    PASS  electrical   19 of 20 items passed
    PASS  slack        39 of 41 items passed   (only the stale pending rows failed)
    PASS  clocks       16 of 16 items passed
    fail nets: 1 nets break an antenna rule: u_east/net39106 on Metal2 at u_east/_4467_/A (ratio 399.82, at most 200.00)

Each antenna round put one diode beside the inverter, and after three the
ratio was unchanged, because the LEF rule counts the wire against the gate
area alone. P6e2 repeated the ECO with a 30% ratio margin on repair_antennas.
The margin changed nothing: repair_antennas still put one diode a round on
the net.

The ECO's own Tcl session stopped after writing its database (a line of
``flow/eco.tcl`` was edited while the session was reading the file), so P6e's
report and GDS steps were run by hand with ``do-6_report do-gds``.

=====================  ========  ========  ========
Figure (sign-off)      P5e       P6        P6e
=====================  ========  ========  ========
Setup WNS, slow, ns    -0.097    -0.056    +0.259
Hold WNS, fast, ns     met       -0.050    +0.076
Capacitance pins       24        0         0
Slew pins              0         11        0
Antenna nets           0         1         1
Routing shorts         205       0         -
LVS shorts             16        0         -
DRC markers            775       0         -
rtl registers          459       pass      -
=====================  ========  ========  ========

Clock tree
==========

``make measure`` on P6e with sign-off's extraction, slow corner: ``clk``
insertion 2.510 / 3.010 / 3.175 ns (min, mean, max), a spread of 0.664 ns;
``ring_clk`` 1.013 / 1.138 / 1.203 ns. SRAM clock pins arrive 0.41 to 0.26 ns
before the register mean. The worst port register sits 0.165 ns from its
clock's mean, inside the 500 ps limit.

Before P6 we built the tree on P4's placement with three buffer distances
and measured it with placement parasitics at slow:

======================  =========  =========  =========
CTS_BUF_DISTANCE, um    100        200        300
======================  =========  =========  =========
clk insertion mean, ns  3.608      3.281      2.950
clk spread, ns          0.512      0.576      0.702
======================  =========  =========  =========

A longer distance shortens the trunk but widens the spread at the registers,
so the distance stays at 100 um. After the ECO no setup path fails, so the
tree was not rebuilt.

Hold buffers
============

P6 has 3,711 hold buffers: 3,396 from the repair after the tree and 315 at
global route. Tracing the final netlist, at least 1,858 of them end on scan
data pins (Q to SCD hops between neighbouring flops on different clock
branches, where 0.6 ns of spread meets a direct wire) and 55 directly on SRAM
inputs. About 1,078 sit behind module ports, which the trace did not follow.
Scan hops therefore drive the count, not the 0.40 ns SRAM hold margin.

P6f
===

``make eco-antenna ECO_VARIANT=eco2`` ran the ECO again on P6e2's result,
antennas alone, and swapped each gate still over the limit for its 4x size::

    [INFO ANT-0002] Found 1 net violations.
    ECO: u_east/_4467_ sg13g2_inv_1 to sg13g2_inv_4 for its antenna ratio
    ECO: 6 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The larger gate area brings the net under the LEF rule. The strict antenna
deck on P6's GDS had 12 markers, Ant.b on Metal2 to TopMetal2, on the two
gates of the same inverter at (4185.8, 255.7) um; P5's 10 markers at one
cell were the same kind of net. The final GDS is checked again in the whole
sign-off run below.

The whole sign-off run on P6f (``runs/signoff_p6f.txt``) and the project's
own checks on its final database:

=====================================  ================================
Check                                  P6f
=====================================  ================================
Sign-off, whole run, both modes        SIGNOFF PASS, 30 checks passed
Setup WNS, func slow, ns               +0.260
Hold WNS, func fast, ns                +0.076
Strict antenna deck (own)              0 markers
Scan flush, 8 chains (own)             pass, 0 mismatches
Four-state reset check (own)           pass, 0 X/Z values
Views against flat timing (own)        fail: ring_in_dat[7] setup -0.066 ns
                                       at slow against a 0.060 ns tolerance
=====================================  ================================

Sign-off run::

    PASS  slack        39 of 39 items passed, 532 s
    PASS  drc          3 of 3 items passed, 1549 s
    PASS  lvs          11 of 11 items passed, 1355 s
    SIGNOFF PASS rim: 30 passed; not applicable: frozen, levels, faults, record

The kit's extra DRC rules and the density rules were not run
(``decks.extra_rules = false``; no metal fill). The views check compares
scalar Liberty arcs with flat timing of the block. The ring inputs carry about
150 fF of wire each, which a scalar arc does not follow, so the model reads
their setup 66 ps pessimistic and their hold 65 ps optimistic at slow, against
slacks of 16.9 ns and 0.94 ns. The tolerance of 0.060 ns was set on run P5,
where the largest difference was 0.055 ns; the check stays failing and is
listed open.
