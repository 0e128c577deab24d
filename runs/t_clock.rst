=====================================================
T1 to T15: clock structure trials at the tree stage
=====================================================

Each trial ran the clock-tree stage (``do-cts`` with the flow's
``post_cts.tcl``) on release 1.0's placement database, at 4 threads in a
scratch folder, with the flow scripts of the working tree at that time. The
figures are placement estimates: ``make measure`` with the stock clock wire
values (2.49 ohm/um), and a probe of the same database with the platform's
Metal4 and Metal5 values (0.63 to 0.68 ohm/um). Release 1.0's own tree reads
3.727 ns mean and 0.576 ns spread with the stock values at this stage,
against 2.997 and 0.680 ns with sign-off's extraction of the routed layout.
None of these figures is a sign-off figure.

Cause
=====

Release 1.0's tree is rooted at the core centre, 2.3 mm from the west clock
pin, with sg13g2_buf_16 stages every 190 um. A register at either end sees 24
stages. Its gated branches arrive 0.3 to 0.5 ns after the ungated registers
beside them.

Trials
======

=====  ==========================================  =========================================================
Trial  Change                                      Result
=====  ==========================================  =========================================================
T1     trunk, repeaters at 1,250 um, 16 taps,      first attempt stopped on the tree builder's net list (names
       stock wire values                           in braces, CTS-0056). Taps' ungated means 3.03 to 3.39 ns,
                                                   gated 0.3 to 0.5 ns later, 2.41 ns to the tap outputs; a
                                                   1,164 um segment takes 0.53 to 0.57 ns
T2     repeaters at 600 um, tap pads, gate moves   means 0.09 ns lower; pads estimated at 0.08 ns took 0.125,
                                                   and the balance chased its own target up to 3.5 ns; the
                                                   gate step stopped on an unconnected net
T3     pads sized at 0.125 ns, fixed target        mean 3.602 ns, spread 1.988 ns; gates moved above their
                                                   taps arrived up to 0.8 ns early
T4     tree built and timed with Metal4 and        probe: ungated tap means 2.65 to 2.97 ns; the gates moved
       Metal5 wire values                          above their taps still 0.8 ns early
T5     gates no higher than their tap              stopped after 30 min: a timing update after each of 78
                                                   gate moves
T6     one timing a round, SDC read in two         stopped on an unconnected net in the pad step
       passes, SRAM pins before the balance,
       pads for gated branches, repeaters at
       1,200 um
T7     the same, fixed                             taps within 0.08 ns; probe: registers from 2.05 to 2.68 ns,
                                                   mean about 2.2 ns; 1,200 registers behind the queue gates
                                                   (own insertion 0.80 to 0.85 ns) 0.35 ns late; measure:
                                                   mean 3.189, spread 0.770, port registers within 0.265 ns;
                                                   1,582 hold cells at the tree
T8,T9  T7 with -sink_clustering_levels 2 and 3     the same tree as T7; stopped
T10    T7 with a feed beside each tap with deep    26 deep gates on 6 feeds in 4 taps, 7 feed pads; gated and
       gates, driven one trunk level higher,       ungated means of each tap within 0.16 ns; probe: registers
       and the SRAM hold margin at 0.20 ns         from about 2.2 to 2.47 ns, mean about 2.39 ns; 888 hold
                                                   cells at the tree
T11    T10 with ``-dont_use_dummy_load``           no dummy loads (T10: 1,227); clock power 65.3 mW against
                                                   T10's 69.7 mW and release 1.0's 60.7 mW at this stage
T12    T11 with ``-buf_list`` of sg13g2_buf_4,     the same tree as T11: the tree builder kept sg13g2_buf_16
       _8 and _16, root sg13g2_buf_16              for its sinks
T13    T12 with ``-sink_clustering_buffer``        clock power 49.3 mW, 29% under T10 and 19% under release
       sg13g2_buf_4                                1.0 at this stage; register arrivals within 14 ps of T10's
                                                   at the median and 5 to 20 ps at the ends
T14    T13 with deep gates grouped on feeds by     11 feeds with 17 pads (T10: 6 and 7); clock power 49.5 mW;
       their own insertion (flow ``b477c7b``)      measure: mean 3.297 ns, spread 0.472 ns (T10 3.290 and
                                                   0.541, T13 3.297 and 0.471); the ``u_eng`` context gate
                                                   (own 1.128 ns) stays 0.115 ns late on its feed
T15    T14 with ``ring_clk``'s tree kept at        a second ``clock_tree_synthesis`` in one session, for
       sg13g2_buf_16; the ECO's first antenna      ``ring_clk`` alone, failed: CTS-0065 at characterisation,
       round always repairs (flow ``be10aa2``)     and a crash (signal 11) in the register split after
                                                   ``reset_cts_config``, whole or of the wire unit alone. So
                                                   the 70 tree buffers below ``ring_clk`` go to sg13g2_buf_16
                                                   after the builder (``swapMaster``, then
                                                   ``estimate_parasitics``, else EST-0104). ``ring_clk``
                                                   1.506 ns mean, 0.302 ns spread (T14 1.522 and 0.312, T10
                                                   1.508 and 0.307); ``clk`` as T14
=====  ==========================================  =========================================================

T7's flow is commit ``8033838``, from which run D1 was started; T10's is the
commit of run D2. T11 to T13 ran after D2 and set ``RIM_CTS_FLAGS`` on the
command line; T14 is the flow of commit ``b477c7b``, from which run D3 was
started, and T15 that of ``be10aa2``, from which run D4 was started.

Clock power at the tree stage is OpenSTA's clock group at slow with the
placement estimate and an input activity of 0.1, on the same database for
every trial; it ranks the trees, and sign-off's workload figure is lower
(release 1.0: 60.7 mW here against 50.85 mW in the workload).

Notes
=====

- The stock clock wire values overstate the long trunk nets by about five
  times: release 1.0's 1.13 mm root net takes 0.07 ns of wire in sign-off's
  extraction. The kit's technology LEF gives Metal2 to Metal5 the same sheet
  resistance, so the trials' first plan to route clock nets on Metal4 and
  Metal5 only was dropped (design review C-8).
- ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132).
- Every trial used release 1.0's 0.40 ns SRAM hold margin.
