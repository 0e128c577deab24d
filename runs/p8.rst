==============================================
P8: port buffers at their pins, make signoff
==============================================

Flow commit ``b41fa03``, ``make signoff`` from a clean checkout, 8 threads,
3 h 24 min in all. P8 ran beside run P7 (the same command at ``f21e8b1``) on
the same machine, so its times are those of a shared machine.

======================================  ========
Step                                    Time
======================================  ========
Flow, synthesis to GDS                  1 h 32
Sign-off's extraction                   3 min
ECO stage with report and GDS           37 min
ECO antenna round with report and GDS   23 min
Sign-off's extraction, final            5 min
Views                                   4 min
Sign-off run beside the own checks      40 min
======================================  ========

Within the flow, placement took 15 min, the tree 6 min, global route 15 min,
detailed route 44 min and the final report 8 min. In the last step the
sign-off run took 28 min and the strict antenna deck 39 min.

Cause
=====

The views check failed on P6f because the ring inputs carried up to 172 fF
of block wire at the pin. ``buffer_ports`` puts a buffer on every data port,
but global placement then places that buffer next to its loads. On P6's
placement the first cell of ``ring_in_dat[7]`` stood 1,165 um from its pin,
and 201 port cells stood more than 30 um from their pins (1,489 um at most).
A scalar Liberty arc cannot follow a wire of that length, and the SoC's
driver would have had to drive it.

Fix
===

- ``flow/port_buffers.tcl``, sourced after global placement, moves each data
  port's buffer to the core edge beside its pin. Clock ports are left to the
  tree. Repair then buffers the wire behind the port buffer, inside the block.
- The floorplan check has a new item, ``pins/buffers``: every cell on a data
  port's net within 40 um of its pin. P6's placement fails it (201 cells,
  1,489 um), P8's passes (farthest 30 um).

At placement setup read +0.149 ns against P6's +0.146 ns, and global route
again had no overflow (Metal2 49.4%, Metal3 40.8%).

Result
======

=====================================  ================  ================
Figure                                 P6f               P8
=====================================  ================  ================
Setup WNS, func slow, ns (sign-off)    +0.260            +0.167
Hold WNS, func fast, ns (sign-off)     +0.076            +0.073
Power, workload, mW                    106.93            106.76
IR drop, worst rail                    0.096%            0.089%
Cell area, um2                         1,915,440         1,917,240
Wire length, um                        5,816,300         5,831,680
Input pin capacitance, ring_in_dat[7]  172.6 fF          9.7 fF
Views check, largest difference        0.066 ns (fail)   0.032 ns (pass)
clk insertion mean / spread, slow, ns  3.010 / 0.662     2.997 / 0.680
SRAM clocks against the mean, slow     -0.41 to -0.26    -0.44 to -0.24
=====================================  ================  ================

The ECO on P8's sign-off extraction split 11 nets (20 buffers), added 140
hold buffers and closed every antenna (7 nets before, 0 after), so its
antenna round had nothing to do. The largest views difference is now the
hold of ``scan_in[6]`` at slow, 0.032 ns optimistic (``runs/views_check_p8.txt``).

Sign-off
========

The sign-off run inside ``make signoff`` (``runs/signoff_p8.txt``)::

    FAIL  rebuilt      1 of 3 items passed, 0 s
            fail views/rim_slow.lib: 1208 entries differ from build/flow/views/rim_slow.lib
    PASS  slack        39 of 39 items passed, 575 s
    PASS  drc          3 of 3 items passed, 1678 s
    PASS  lvs          11 of 11 items passed, 1524 s
    SIGNOFF FAIL rim (not signed off): 29 passed; failed: rebuilt

The project's own checks in the same command all passed: views check
(0.032 ns), scan flush of the 8 chains on the final netlist (0 mismatches),
four-state reset check (0 X/Z values), layout measurements
(``runs/measure_p8.txt``) and the strict antenna deck (0 markers).

The committed Liberty files were P6f's, so a run whose layout changed must
fail this check. The views were then committed from P8's build (``bcb5ab7``)
and the release run was made on the same database at that commit
(``runs/signoff_release.txt``, 25 min)::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 502 s
    PASS  drc          3 of 3 items passed, 1475 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rim: 31 passed; not applicable: frozen, levels, faults

A first attempt at this run, started while P7's sign-off run was going, was
stopped by the kernel when the machine ran out of memory (run P7 record).

Unchecked
=========

- The kit's extra DRC rules and the density rules were not run.
- ``make signoff`` has not yet been run from a clean checkout of ``bcb5ab7``,
  where the committed views match. Run P7 shows that the flow repeats exactly
  from a clean checkout at a fixed thread count, which is what such a run
  relies on.
