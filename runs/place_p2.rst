=======================================================
P2: placement after the area work, with Booth multipliers
=======================================================

RTL at commit ``bcac0c0`` (shared detector product, narrower raw-port fill
path, leaner CMAC, Newton and CORDIC), ``SYNTH_ARGS = -booth``, outline from
the new cell area (``RIM_CELL_AREA_UM2 = 1564695``, the "Scan:" line of
``2_1_floorplan.log``). ``make final``, 8 threads.

Figures
=======

=============================  ==================  ==================
Item                           P1                  P2
=============================  ==================  ==================
synthesised cells              116,770             92,176
logic cells (no buffers/ties)  106,000 (approx.)   89,214
scan flip-flops                14,422              13,762
standard-cell area after scan  1,785,573 um2       1,564,695 um2
utilisation at placement       48.9%               49%
setup WNS / TNS (ideal clock)  -0.07 / -0.15 ns    -2.34 / -59.17 ns
placement time                 21 min              17 min
=============================  ==================  ==================

Report lines (``3_detailed_place.rpt``, ``flow/paths.tcl``)::

    wns max -2.34
    tns max -59.17
    clk period_min = 11.04 fmax = 90.62
    CMAC                           -2.340 ns  to u_cmac/p0_a_sum_q[17]$_DFFE_PN0P_/D
    Newton                         -0.475 ns  to u_newton/div_q[19]$_DFFE_PN0P_/D

Diagnosis
=========

The worst path starts at the engine's response-buffer pointer, crosses the
engine's operand multiplexer and the strip to the CMAC, and ends in a 17-bit
ripple-carry pre-adder that the area work had put at the CMAC's input
(3.6 ns of o21ai/nand2 chain). The Newton miss has the same shape: the
divider's start values (absolute values and the numerator sum) were ripple
chains fed from the FFT's peak register through the engine. The unit-level
timing estimates had no wires and no engine in front of the unit.

Fix that followed
=================

Commit ``50f7708``: the flow's prefix adders on both start paths.
The clock-tree stage of P2 still ran on the old RTL: its repair brought WNS
to -0.99 ns on the same CMAC endpoint, so P2 is kept only to learn the
clock-tree and routing figures of the floorplan.
