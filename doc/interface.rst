=================
Block interface
=================

This note is what chip integration and verification need at the ports of
``rim``. The behaviour of each port and register is defined in the
specification (Potomac-RIM interference mitigation engine): Ports, Stream
timing, Register ring and Reset. This note adds the timing budgets, the pin
sides and the outcome wherever two requests meet on one address or resource.

Ports and budgets
=================

=============================  =====  ===========  ================================  =======
Ports                          Dir    Clock        Budget (func / shift)             Side
=============================  =====  ===========  ================================  =======
``clk``                        in     -            8.695 ns / 40 ns, buf_8 driver    west
``ring_clk``                   in     -            40 ns, buf_8 driver               west
``rst_n``                      in     async        bounded by 8.695 ns, no hold       west
``smp_vld``, ``smp_dat``       in     clk          3.5 ns input / 50% of period       north
``res_vld``, ``res_dat``       out    clk          3.5 ns output / 50% of period      south
``ring_in_vld``, ``_dat``      in     ring_clk     20 ns input                        west
``ring_out_vld``, ``_dat``     out    ring_clk     20 ns output                       east
``scan_en``, ``test_mode``     in     static       50% of the clk period              west
``scan_in[6:0]``               in     clk          50% of the period                  west
``scan_in[7]``                 in     ring_clk     50% of the period                  west
``scan_out[6:0]``              out    clk          50% of the period                  east
``scan_out[7]``                out    ring_clk     50% of the period                  east
=============================  =====  ===========  ================================  =======

Budgets count from the mean clock arrival at the block's registers. Inputs are
driven by ``sg13g2_buf_2``, outputs see 10 fF. ``smp_dat[63:0]`` and
``res_dat[63:0]`` sit over the west gap, bits 127:64 over the east gap, the
valids at the centre of their edge.

Requests that meet
==================

=====================================================  ===================================================
Case                                                   Outcome
=====================================================  ===================================================
Drain read, fill write, blanking write and engine      One access per cycle in that priority order; the
access on one raw macro in one cycle                   others wait. Drain reads never wait.
Fill write of sample *k* of chirp N+2 and drain read   The drain read comes first for every chirp spacing
of sample *k* of chirp N (same set, same address)      of 3,680 cycles or more.
Engine residual write and drain read of one address    The write lands first: the job was accepted only if
                                                       its worst case ends before the drain of istart.
Blanking or engine write and a pending fill write of   The fill write lands first: jobs become ready only
one address                                            after the fill of their last sample is queued.
A candidate closes while a job waits in the job slot   The new candidate is blanked and counted as an
                                                       overrun.
Two ring writes to one staging register                The later one wins.
A staging write while a commit is in flight            The commit in flight carries the set as it was
                                                       sent; the new value goes with the next APPLY.
APPLY while a commit is in flight                      Remembered and sent once the first is acknowledged,
                                                       with the staging set as it is then; several such
                                                       APPLYs give one commit.
A commit and a chirp's sample 0 in one core cycle      The commit takes effect at the next chirp.
A counter increment and a status copy in one cycle     The copy holds the value before or after the
                                                       increment; the order is free. The next copy has it.
A ring read of a status register and a status copy     The read returns one copy, whole: both bytes come
                                                       from the value sampled with the low byte.
A frame to another node                                Forwarded unchanged, one ring_clk cycle later.
A sample while the core domain is in reset             Ignored; framing restarts at the first sample after
                                                       the reset.
A ring byte while the ring domain is in reset          Ignored and not forwarded; ``ring_out_vld`` is low.
A reset of the ring domain alone (its synchroniser     Staging returns to reset values and the core's
held) while the core runs                              committed set is sent again from them.
A reset of the core domain alone while the ring runs   Framing, jobs and counters restart; the ring sends
                                                       its last committed set again.
=====================================================  ===================================================

Reset
=====

``rst_n`` low for three ``ring_clk`` periods (120 ns) resets both domains. The
first sample that can be accepted is presented at the third rising ``clk``
edge after ``rst_n`` rises; the first ring byte taken is at the third rising
``ring_clk`` edge. Outputs are silent until the first accepted chirp is two
intervals old.
