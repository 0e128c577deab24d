=====================================
S1: scan chains ordered by clock leaf
=====================================

Study on the clock-tree database of run P8 (``base/4_1_cts.odb``, which run
P9 rebuilt bit for bit), ``make scan-order-study`` at 2 threads, two sessions
of about 4 min. The flow itself is unchanged: ``flow/scan_order.tcl`` is not
sourced by ``flow/post_cts.tcl`` yet, and no run to GDS has used it.

Cause
=====

P8 has 3,774 hold delay cells. ``make hold-cells`` follows each chain of them
in P8's final database, through buffers, to the pins that it drives
(``runs/hold_cells_p8.txt``): 1,468 cells end on a scan data pin (SCD), 950 on
SRAM inputs, where repair works to a 0.45 ns hold uncertainty, 411 on
functional D pins, 476 in other logic and 469 in front of further delay cells.
The scan hops need cells because the chains are stitched after global
placement, before the tree exists. Each band of a chain is ordered west to
east, so neighbours in the chain often hang on different leaves of the tree
and meet up to 0.6 ns of skew over a short wire.

Method
======

The study removes the database's hold cells (3,108 of 3,286; remove_buffers
keeps 178), counts the scan hops whose fast-corner hold slack is below the
repair margin of 0.08 ns, then runs the repair after the tree
(``repair_timing -hold``) once with the chains as stitched and once after
``flow/scan_order.tcl``. That script keeps each chain's flops, its first and
its last flop, groups the others by the clock net at their CLK pin, splits the
leaves of a band into three rows by centroid and walks the rows west to east
and back. Earlier trials from the same database, with the same measure:

======================================  ===============  ==============
Order of the middle flops               Hops below 0.08  Scan wire (um)
======================================  ===============  ==============
As stitched (west to east in a band)    1,288            583,511
Leaf, leaves west to east               318              542,686
Leaf, three rows (chosen)               322              471,783
Leaf, five rows                         345              472,818
Windows of 16 in falling arrival        530              not measured
======================================  ===============  ==============

The trials connected each SCD straight to its predecessor's Q first, which
counts 1,288 short hops as stitched; with the placement's repair buffers
left in, the study counts 1,180.

Results
=======

::

    STUDY placed   hops 13824, under the hold margin 1180, their shortfall 135.5 ns, hop length 583511 um
    [INFO RSZ-0032] Inserted 3135 hold buffers.
    Scan order: 12905 SCD pins moved, 18 buffers without a load removed
    STUDY leaf     hops 13824, under the hold margin 322, their shortfall 35.3 ns, hop length 471783 um
    [INFO RSZ-0032] Inserted 2278 hold buffers.

==================================  ==========  ========
Repair after the tree               As placed   By leaf
==================================  ==========  ========
Hops below the hold margin          1,180       322
Their shortfall, ns                 135.5       35.3
Endpoints with hold violations      2,221       1,336
Hold cells inserted                 3,135       2,278
Scan wire, Manhattan, um            583,511     471,783
==================================  ==========  ========

Ordering by leaf saves 857 hold cells (27%) in this repair and 19% of the
scan wire.

Not checked
===========

- Setup, slews and the later repairs at global route and in the ECO stage
  were not run with the new order, nor routing, sign-off or the scan flush.
- The worst endpoint left for the repair is an SRAM data input
  (``u_east/u_raw_b/u_mem/A_DIN[6]``, -1.016 ns against the margin). The
  SRAM inputs' cells follow the 0.40 ns repair margin on the macro clock
  pins, which this study leaves as it is.
- To use the order, ``flow/post_cts.tcl`` sources ``flow/scan_order.tcl`` on
  the tree stage's chain report, ahead of the repair, and the whole flow and
  sign-off are run again.
