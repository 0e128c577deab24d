=================
Integration notes
=================

These notes are for the SoC team that places ``rim`` between the decimation
filters and the range FFT. Port budgets, pin sides and the outcome of requests
that meet are in the block interface note; the register map is in the
specification (Register ring).

Views
=====

``make final`` builds the block in ``build/flow``; the hand-off views are
written from its final database:

==================  =====================================================
View                Source
==================  =====================================================
GDS                 ``6_final.gds``
netlist             ``6_final.v`` (scan stitched)
abstract LEF        ``write_abstract_lef`` on ``6_final.odb``
Liberty             ``write_timing_model`` in one session per corner
SPEF                extracted per corner
SDC                 ``flow/rim.sdc`` with ``SIGNOFF_MODE`` func or shift
==================  =====================================================

Write each timing model in a session with only its own corner loaded, and from
an SDC without ``set_driving_cell``; with several corners loaded the fast
view takes the slow clock-to-output and hides hold misses at the SoC level.

Supplies
========

VDD and VSS are block pins on TopMetal1 vertical straps at a 75.6 um pitch.
The SoC grid joins them from TopMetal2, which the block leaves free. The
block's static drop limit is 3% per rail; the SoC's own grid adds its share.

Clocks and reset
================

* ``clk`` (115 MHz) and ``ring_clk`` (25 MHz) are asynchronous; the block
  synchronises every crossing itself.
* ``rst_n`` is asynchronous; hold it low for at least 120 ns. Both domains
  leave reset on their own third edge after its release.
* In scan shift both clocks run at 25 MHz with ``scan_en`` = 1 and
  ``test_mode`` = 1. Chains 0 to 6 shift on ``clk``, chain 7 on ``ring_clk``.

Bring-up sequence
=================

1. Release ``rst_n``. The block starts with the reset configuration
   (specification, Register ring).
2. Write THR, FLOOR_MIN, FLOOR_SHIFT and the eight SLOPE registers over the
   ring, then write 1 to APPLY. The committed set takes effect at the next
   chirp's sample 0.
3. Start the sample stream. The first residuals leave two chirp intervals
   after the first chirp's sample 0.
4. Read the status counters (0x10 to 0x1F); they are copied every 1,024 core
   cycles.

The residual bus is silent until the first chirp is two intervals old, and
after a reset. The FFT block downstream must not take ``res_vld`` low during
a chirp as an error: slots follow the input strobe pattern.
