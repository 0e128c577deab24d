=====================================
P5: first full pass to GDS
=====================================

Flow commit ``891cdbc``, RTL ``65d719c``, 8 threads. P5 took P4's floorplan,
placement and clock tree and went on through global route, detailed route,
fill and GDS. Two repairs ran before global routing (``flow/pre_grt.tcl``):
nets that repair_design left over Liberty's limits were split by location
(16 buffers), and an antenna diode went beside every SRAM input and every gate
that an SRAM output drives (2,752 diodes), because the SRAM abstracts carry no
antenna values.

Global route ended with no overflow (Metal2 50%) and -0.02 ns of setup in
the flow's estimate. Detailed route reached 0 violations in 7 iterations, with
23 more diodes and a second pass, in about 40 minutes.

Sign-off on P5 (``runs/signoff_p5.txt``) completed every check but two of the
kit's six extra DRC decks, which were stopped after 3 h 15 min. It failed
on three classes::

    fail setup/func/slow_1p08V_125C: -0.097 ns, 17 endpoints (u_seq/smax_q)
    fail hold/func/fast_1p32V_m40C: -0.022 ns, 8 endpoints (scan data, Q to SCD)
    fail capacitance/func/slow_1p08V_125C: 21 pins over; worst u_east/u_raw_b/u_mem/A_DOUT[16] 92.37 fF (at most 64)

and the rtl check left 459 of 13,904 registers unmatched. DRC main rules,
LVS, routing and antenna passed.

=====================  ===================  =====================
Figure                 Flow (nominal RC)    Sign-off (slow, max RC)
=====================  ===================  =====================
Setup WNS, ns          +0.33                -0.097
Hold WNS, ns           met                  -0.022 (fast)
SRAM output loads      4 over 64 fF         21 over 64 fF
=====================  ===================  =====================

Diagnosis:

- The worst setup path (da_q to smax_q in u_seq) has an inv_1 driving 179 fF
  and an o21ai_1 driving 100 fF across the strip, and launch and capture sit
  on opposite halves of the clock tree (0.37 ns of skew against the path).
- The SRAM read-data registers were placed by timing-driven placement near
  their fan-out, hundreds of um from the macro's pin edge, so every A_DOUT
  pin drove a long wire.
- The flow repaired with no setup margin and 0.05 ns of hold margin, which
  sign-off's max-RC extraction used up.
