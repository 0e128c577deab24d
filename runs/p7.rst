=====================================
P7: make signoff from a clean checkout
=====================================

``make signoff`` on a fresh clone at ``f21e8b1``, 8 threads, the flow of run
P6 with the ECO and antenna round of P6f. Its purpose was to show that the
one command builds and signs off the block from committed files alone, and
that the flow repeats exactly. P7 shared the machine with run P8 from the
start, so its times are longer than P6's.

======================================  ========
Step                                    Time
======================================  ========
Flow, synthesis to GDS                  2 h 17
Sign-off's extraction                   5 min
ECO stage with report and GDS           59 min
ECO antenna round with report and GDS   24 min
Sign-off's extraction, final            5 min
Views                                   3 min
Sign-off run beside the own checks      37 min
Whole command                           4 h 31 min
======================================  ========

Repeat
======

P7 made the same database as P6f at every step:

- the tree's hold repair found 2,583 endpoints and inserted 3,396 buffers,
  as in P6
- detailed route ended with 5,814,612 um of wire, as in P6
- the ECO split the same 11 nets with 13 buffers and routed 470 nets again,
  and its antenna round upsized ``u_east/_4467_`` to inv_4, as in P6e2 and P6f
- the Liberty views it wrote are byte for byte the committed ones of P6f

The sign-off run inside the command (``runs/signoff_p7.txt``)::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS rim: 30 passed; not applicable: frozen, levels, faults, record

Its figures equal P6f's: setup +0.260 ns at slow, hold +0.076 ns at fast,
106.93 mW.

Own checks
==========

=====================================  ================================
Check                                  P7
=====================================  ================================
Views against flat timing              fail: ring_in_dat[7] setup -0.066 ns
                                       at slow, tolerance 0.060 ns
Scan flush, 8 chains                   pass, 0 mismatches
Four-state reset check                 pass, 0 X/Z values
Strict antenna deck                    0 markers
=====================================  ================================

So ``make signoff`` failed on the views check alone, as P6f did. Run P8 fixes
its cause.

While P7's sign-off run was going, a second whole sign-off run (P8's release
run) started beside it, and the machine ran out of its 47 GB: the kernel
stopped the second run's main process (11 GB). P7's run went on and passed.
Two whole sign-off runs of this block must not run side by side here.
