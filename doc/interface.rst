===============
Block interface
===============

``rim`` has two clock domains. The stream side runs on ``clk`` (115 MHz) and
the register ring on ``ring_clk`` (25 MHz), and the two are asynchronous.
Functional inputs are sampled and functional outputs launched by registers
at the ports. ``rst_n`` feeds the reset synchronisers, and the flow
joins ``scan_in`` and ``scan_out`` to the scan chains. Behaviour at the ports
is defined in the specification (Potomac-RIM interference mitigation engine),
and the numbers a testbench needs are repeated here.

Ports
=====

Budgets are those of the sign-off limits. An input budget is the external
delay allowed before the pin, an output budget the external delay allowed
after it, both counted from the clock edge at the mean clock arrival of the
block's registers. Minimum delays are 0 ns.

=================  ====  =====  ==========  ==================  ==================
Port               Dir   Width  Clock       Budget, func        Budget, shift
=================  ====  =====  ==========  ==================  ==================
``clk``            in    1      -           period 8.695 ns     period 40 ns
``ring_clk``       in    1      -           period 40 ns        period 40 ns
``rst_n``          in    1      async       8.695 ns max delay  8.695 ns max delay
``smp_vld``        in    1      clk         3.5 ns              20 ns
``smp_dat``        in    128    clk         3.5 ns              20 ns
``res_vld``        out   1      clk         3.5 ns              20 ns
``res_dat``        out   128    clk         3.5 ns              20 ns
``ring_in_vld``    in    1      ring_clk    20 ns               20 ns
``ring_in_dat``    in    8      ring_clk    20 ns               20 ns
``ring_out_vld``   out   1      ring_clk    20 ns               20 ns
``ring_out_dat``   out   8      ring_clk    20 ns               20 ns
``scan_en``        in    1      static      4.3475 ns, at 0     20 ns, at 1
``test_mode``      in    1      static      4.3475 ns, at 0     20 ns, at 1
``scan_in[6:0]``   in    7      clk         4.3475 ns           20 ns
``scan_in[7]``     in    1      ring_clk    20 ns               20 ns
``scan_out[6:0]``  out   7      clk         4.3475 ns           20 ns
``scan_out[7]``    out   1      ring_clk    20 ns               20 ns
=================  ====  =====  ==========  ==================  ==================

Notes on the budgets:

* Clock uncertainty is 0.26 ns for setup and 0.05 ns for hold on ``clk``, and
  0.8 ns and 0.05 ns on ``ring_clk``. Cell and net delays carry a 5% derate,
  early and late.
* The clock ports are driven by ``sg13g2_buf_8`` and the other inputs by
  ``sg13g2_buf_2``. Each output drives 10 fF.
* ``rst_n`` has no clock. Its path to the registers is bounded by one core
  period with ``set_max_delay -ignore_clock_latency`` and has no hold check.
* ``scan_en`` and ``test_mode`` are held by case analysis in both sign-off
  modes at the value shown and timed at half the ``clk`` period. They must
  only change between tests.
* The 3.5 ns budgets apply in func mode, where the neighbours abut. In shift
  the sample and residual buses get half the period like the other ports.

Stream
------

Channel *c* occupies ``smp_dat[32c+31:32c]`` as ``{Q[15:0], I[15:0]}``, two's
complement, and ``res_dat`` is packed the same way. Residual *k* of an
accepted chirp leaves in cycle S\ :sub:`N` + slot(k) + 7,360 with ``res_vld``
high. In all other cycles ``res_vld`` is low and ``res_dat`` is zero. Sample
*k* of a chirp must arrive in cycle S\ :sub:`N` + slot(k), the 20 Msps strobe of
one rotation, and a chirp may end after any sample (short chirp). Any other
stream is outside the interface. A sample at most one cycle off its strobe,
with its neighbours on theirs, is counted in ``OFF_STROBE`` and leaves in its
slot. Framing, rotation and the acceptance of early and short chirps are
defined in the specification (Stream timing). Residuals follow the
specification (Estimation) bit for bit, with the Newton constants tabled there
(Newton iterations).

Register ring
=============

The ring carries frames of four bytes on consecutive cycles with
``ring_in_vld`` high:

====  ====================  =================================================
Byte  Content               Handling at this node
====  ====================  =================================================
0     node ID               the frame is executed if it equals 0x52
1     ``{rw, addr[6:0]}``   rw = 1 is a write, rw = 0 a read
2     data[7:0]             replaced by the register's low byte on a read
3     data[15:8]            replaced by the high byte on a read, and taken
                            into the register on a write
====  ====================  =================================================

Protocol rules:

* Each byte is forwarded to ``ring_out_vld`` and ``ring_out_dat`` one
  ``ring_clk`` cycle later. Frames to other nodes and write frames pass
  unchanged.
* The byte position counts valid bytes modulo four. A cycle with
  ``ring_in_vld`` low returns it to byte 0, so frames may follow back to back
  and a frame cut short by an idle cycle is dropped. A write cut before byte 3
  has no effect. A read cut after byte 2 has already forwarded byte 2 with the
  register's low byte.
* A read takes both data bytes from the value of the register in the cycle of
  byte 2. The incoming data bytes of a read frame are discarded.
* Writes to read-only or unknown addresses are ignored. Reads of ``APPLY``
  and of unknown addresses return 0.
* A write to ``APPLY`` commits only with data 0x0001. Any other value is
  ignored.

Registers
---------

Reset values were read from the RTL (``CFG_RST`` of ``rim_pkg``, the resets
of ``rim_ring`` and ``rim_seq``) and agree with the specification. The
configuration registers are staging registers and read back their staged
value, not the committed one.

=======  ===============  ===  =======  ===========================================
Address  Name             Acc  Reset    Fields
=======  ===============  ===  =======  ===========================================
0x00     ``ID``           RO   0x5249   block identifier
0x01     ``APPLY``        WO   -        write 0x0001 to commit the staging set
0x02     ``THR``          RW   0x2840   [7:0] THR_ON, [15:8] THR_OFF, 1/16 units
0x03     ``FLOOR_MIN``    RW   0x0040   [15:0] minimum noise floor
0x04     ``FLOOR_SHIFT``  RW   0x0004   [2:0] floor time constant, [15:3] read 0
0x05-07  reserved         -    -        read 0, writes ignored
0x08     ``SLOPE0``       RW   0x1000   [15:0] K[0], signed (4096)
0x09     ``SLOPE1``       RW   0x16A1   K[1] (5793)
0x0A     ``SLOPE2``       RW   0x2000   K[2] (8192)
0x0B     ``SLOPE3``       RW   0x2D41   K[3] (11585)
0x0C     ``SLOPE4``       RW   0xF000   K[4] (-4096)
0x0D     ``SLOPE5``       RW   0xE95F   K[5] (-5793)
0x0E     ``SLOPE6``       RW   0xE000   K[6] (-8192)
0x0F     ``SLOPE7``       RW   0xD2BF   K[7] (-11585)
0x10-13  ``BURSTS0-3``    RO   0x0000   on events of channel 0 to 3
0x14     ``REMOVED``      RO   0x0000   candidates removed by the engine
0x15     ``BLANK_LATER``  RO   0x0000   later merged bursts blanked
0x16     ``BLANK_LONG``   RO   0x0000   candidates with Li above 128 blanked
0x17     ``BLANK_SHORT``  RO   0x0000   candidates with Li below 8 blanked
0x18     ``OVERRUN``      RO   0x0000   candidates not accepted in time
0x19     ``CLOSED_END``   RO   0x0000   merged bursts closed by the chirp end
0x1A     ``OFF_STROBE``   RO   0x0000   off-strobe samples
0x1B     ``FRAME_SHORT``  RO   0x0000   short chirps
0x1C     ``FRAME_EARLY``  RO   0x0000   early chirps dropped
0x1D     ``ENG_LAST``     RO   0x0000   core cycles of the last job, from the
                                        edge at which the engine takes it from
                                        the job slot to the edge at which the
                                        engine is idle again, once both raw
                                        ports have been idle for two cycles
                                        after its last residual write
0x1E     ``ENG_MAX``      RO   0x0000   largest ``ENG_LAST`` of any job
0x1F     ``CHIRPS``       RO   0x0000   accepted chirps
0x20-7F  unused           -    -        read 0, writes ignored
=======  ===============  ===  =======  ===========================================

The specification allows FLOOR_SHIFT from 1 to 7. The RTL stores 0 as
written and then uses a shift of 0, so the floor follows the average at once.

Counters 0x10 to 0x1C and 0x1F saturate at 0xFFFF. ``ENG_LAST`` and
``ENG_MAX`` hold cycle counts of at most ``W_MAX`` (3,650), which an assertion
checks.

Commit and status timing
------------------------

========================================  ================================================
Step                                      Time
========================================  ================================================
ring byte in to ``ring_out``              1 ``ring_clk``
APPLY byte 3 to request toggle            1 ``ring_clk`` when no commit is in flight
request toggle to committed set in core   3rd ``clk`` edge
committed set to a chirp                  used from the next accepted chirp whose sample
                                          0 is sampled at the pins at or after that edge
status copy period                        1,024 ``clk`` cycles, counted from reset
status copy to the ring registers         3rd ``ring_clk`` edge
========================================  ================================================

A status value read on the ring is therefore at most about 10 us old. The
active set of a chirp is copied from the committed set in the cycle after its
sample 0 is sampled, and a job carries the slope grid of its own chirp.

Requests that meet
==================

The tables give the outcome of each case in the RTL where two requests can
meet on one address or resource. Where the two clocks decide, the order is
free and a testbench must accept either outcome.

Ring and configuration
----------------------

=====================================================  ===================================================
Case                                                   Outcome
=====================================================  ===================================================
Two ring writes to one staging register                The later frame wins.
Ring write to a staging register, then a read of it    The read returns the new value. The write takes
in the next frame                                      effect on byte 3, before byte 2 of any later frame.
Staging write while a commit is in flight              Not in that commit. It goes with the next APPLY.
Staging write in the ``ring_clk`` cycle that a         Not in that commit. The held set is loaded at the
pending APPLY is sent                                  same edge as the write and takes the old value.
APPLY while a commit is in flight                      Remembered and sent when the acknowledge returns,
                                                       with the staging set as it stands then. Several
                                                       such APPLYs give one commit.
Resend after a reset and a pending APPLY               The resend goes first, the APPLY after it.
Configuration change in the middle of a chirp          No effect on that chirp or its job. The detectors
                                                       use the active set copied at sample 0, and the job
                                                       takes the slope grid of that set.
Commit and the active-set copy of sample 0 at the      The chirp keeps the previous set. The commit takes
same ``clk`` edge                                      effect at the next accepted chirp.
Commit during an early chirp                           Early chirps do not load the active set. The commit
                                                       takes effect at the next accepted chirp.
APPLY written shortly before a chirp's sample 0        Order free. The chirp uses the new set if the
                                                       commit has crossed by then, else the next accepted
                                                       chirp does.
=====================================================  ===================================================

Status
------

=====================================================  ===================================================
Case                                                   Outcome
=====================================================  ===================================================
Ring read of a status register and a status copy       Order free between the older and the newer copy,
arriving in one ``ring_clk`` cycle                     but the read returns one copy whole. Both bytes are
                                                       taken with byte 2, and a copy that lands at the
                                                       edge after byte 2 is seen by the next read.
Counter increment and a status copy at one ``clk``     The copy holds the value before the increment and
edge                                                   the next copy has it.
Job completion and a status copy                       ``ENG_LAST`` and ``ENG_MAX`` are written one
                                                       ``clk`` cycle before ``REMOVED`` is incremented. A
                                                       copy in that cycle shows the new engine cycles with
                                                       the old ``REMOVED``. The next copy agrees.
Status copy due while the previous one is not yet      The copy waits for the acknowledge. The period
acknowledged                                           counter keeps running, so the next copy is on time.
=====================================================  ===================================================

Stream, jobs and SRAMs
----------------------

=====================================================  ===================================================
Case                                                   Outcome
=====================================================  ===================================================
Drain read, fill write, blanking write and engine      One access per cycle and macro, in that priority
access on one raw macro in one cycle                   order. The others wait. Drain reads never wait.
                                                       Sets A and B have separate arbiters.
Read and write of one raw SRAM word in one cycle       Cannot occur. The macro has one port, and the
                                                       wrapper does not raise ``A_WEN`` and ``A_REN``
                                                       together, so write-through is not used.
Fill write of sample *k* of chirp N+2 and the drain    The drain read comes first for chirp spacings of
read of sample *k* of chirp N (one set and address)    3,680 cycles or more.
Engine residual write and the drain read of that       The write lands first. A job is accepted only if its
address                                                worst case ends before the drain of istart.
Blanking or engine write and a pending fill write      The fill write lands first. Jobs become ready only
of one address                                         after the fill of their last sample is queued, and
                                                       fill writes have the higher priority.
Engine read and write of one raw address               Performed in request order from the queue.
Read and write of one dechirp bank word in one cycle   Not issued. The kit's datasheet gives the two-port
                                                       macro no conflict handling. The FFT's stage order is
                                                       checked at elaboration to read a point only after
                                                       its write-back. ``s[n]`` is read only once the
                                                       write count has passed its address by more than
                                                       four, and ``theta`` only after its last write.
Candidate ready while a job waits in the job slot      The candidate is blanked and counted in
                                                       ``OVERRUN``, unless the engine takes the waiting job
                                                       in the same cycle.
Drain of two chirps, or a blanking job while the       Not handled in the RTL. Assertions
blanker is busy                                        ``a_drain_overlap`` and ``a_blank_busy`` flag it.
=====================================================  ===================================================

Reset
-----

=====================================================  ===================================================
Case                                                   Outcome
=====================================================  ===================================================
A sample while the core domain is in reset             Ignored. Framing restarts at the first sample after
                                                       the reset.
A ring byte while the ring domain is in reset          Ignored and not forwarded. ``ring_out_vld`` is low.
Reset of both domains                                  Staging and committed sets at reset values, status
                                                       registers 0.
Reset of the ring domain alone                         Staging returns to reset values, a pending APPLY is
                                                       dropped, and the committed set returns to reset
                                                       values within one handshake.
Reset of the core domain alone                         Framing, jobs and counters restart. The committed
                                                       set holds reset values during the reset, then the
                                                       ring sends its last committed set again. A pending
                                                       APPLY is sent after that.
Status read after a reset of one domain                Returns 0, the last copy before the reset or a newer
                                                       one until the first copy after the reset arrives.
=====================================================  ===================================================

Reset timing
============

``rst_n`` is asserted asynchronously and released through a two-flop
synchroniser in each domain. It must be held low for at least three
``ring_clk`` periods (120 ns). If it rises between edges e0 and e1 of a clock,
that domain leaves reset after edge e2. The first sample that can be accepted
is presented at ``clk`` edge e3, and the first ring byte taken at ``ring_clk``
edge e3. The residual bus stays silent until the first accepted chirp is two
intervals old. In ``test_mode`` the synchronisers pass ``rst_n`` straight
through.
