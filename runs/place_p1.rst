==========================================
P1: first placement of the whole design
==========================================

RTL at commit ``abde6f4``, flow as committed in ``57389d5`` with the outline
re-derived from the synthesised cell area. ``make place``, 8 threads.

Figures
=======

=============================  ==================================
Item                           P1
=============================  ==================================
synthesised cells              116,770 (106,000 after ABC buffers)
scan flip-flops                14,422
standard-cell area after scan  1,785,573 um2
core                           4,853.76 x 1,213.38 um
utilisation at placement       48.9%
setup WNS / TNS (ideal clock)  -0.07 / -0.15 ns
clk minimum period             8.77 ns (fmax 114.04 MHz)
placement run time             21 minutes
floorplan check                46 passed, 0 failed
=============================  ==================================

Report lines (``3_detailed_place.rpt``)::

    tns max -0.15
    wns max -0.07
    clk period_min = 8.77 fmax = 114.04

Diagnosis
=========

The cell area is 2.9 times the 0.62 mm2 of the plan, so the planned
3,700 x 920 um outline would have been 81% full. Per unit (``synth_stat.txt``)
the largest are the dechirp lanes (0.30 mm2 before the 12-bit change), the
raw ports (0.21 mm2, mostly flip-flops of the fill buffers and engine
queues), the CMAC (0.18 mm2), Newton (0.15 mm2), the two butterflies
(0.14 mm2), the four detectors (0.13 mm2) and the CORDIC (0.13 mm2).

Fix that followed
=================

Booth multipliers in synthesis (``SYNTH_ARGS = -booth``), a shared threshold
product per raw port and a narrower raw-port fill path, and the area work on
the CMAC, Newton and CORDIC. Timing at placement is within the 5% of the
period that the plan allows (-0.43 ns).
