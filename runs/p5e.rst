=====================================
P5e: ECO stage on the routed P5
=====================================

Commit ``c68ded5``. ``make eco`` read P5's routed database with sign-off's
SPEFs of P5 and split nets over their limits (30 buffers), upsized 5 cells,
added 66 hold buffers and routed 709 nets again. A second round added 9
antenna diodes, and the router and antenna checker ended at 0 violations.

The whole sign-off run on P5e (``runs/signoff_p5e.txt``, recorded in
``runs/signoff.csv``) ended SIGNOFF FAIL with 23 checks passing. Hold was met
everywhere and P5's sequencer path was repaired, but the ECO brought failures
of its own::

    fail setup/func/slow_1p08V_125C: -0.097 ns, 3 endpoints (u_east/u_raw_b A_DOUT[53] to rdat[53])
    fail capacitance/func/slow_1p08V_125C: 24 pins, worst A_DOUT[53] 196.2 fF
    fail shorts: 205 (routing), 16 (lvs)
    fail rule/M2Fil.c .. M5Fil.c: 210, 250, 194, 121 markers

=====================  ========  ========
Class                  P5        P5e
=====================  ========  ========
Setup WNS, ns          -0.097    -0.097
Hold WNS, ns           -0.022    met
Capacitance pins       21        24
Routing shorts         0         205
Fill DRC markers       0         775
=====================  ========  ========

Causes:

- The ECO routed new wires over the metal fill that the flow had left in the
  routed database, so they shorted to it and broke the fill spacing rules.
- The ECO placed the buffers that split the SRAM output nets at the macro's
  origin instead of at the pin, which made the A_DOUT loads larger.
- Both come back to the same root as in P5: the read-data registers sat far
  from the pin edge. Run P6 places them at the pins and hands the block over
  without metal fill.
