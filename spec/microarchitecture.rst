=====================================
Potomac-RIM microarchitecture
=====================================

This note fixes the units, their ports and their handshakes. The behaviour at
the block's ports and every numerical rule are in the specification
(Potomac-RIM interference mitigation engine); this note only divides the work.
All units run on ``clk`` with the synchronised active-low reset ``rst_n``,
except the ring node, which runs on ``ring_clk``. Constants are in
``rtl/rim_pkg.sv``.

Hierarchy
=========

==============================  ==================  =============================================
Instance                        Module              Function
==============================  ==================  =============================================
``rim``                         ``rim``             top: ports, reset synchronisers, pipelines
``u_rst_core``, ``u_rst_ring``  ``rim_rst_sync``    reset synchroniser per domain
``u_west``, ``u_east``          ``rim_rawport``     raw port of channels 0-1 and 2-3
``u_*.u_raw_a``, ``u_raw_b``    ``rim_sram_raw``    wrapper of RM_IHPSG13_1P_512x64 (``u_mem``)
``u_west.u_det0``, ``u_det1``   ``rim_envdet``      envelope detector per channel
``u_seq``                       ``rim_seq``         framing, strobe, drain, merge, jobs, counters
``u_eng``                       ``rim_eng``         engine sequencer
``u_dechirp``                   ``rim_dechirp``     trial-slope dechirp lanes
``u_fft``                       ``rim_fft``         butterflies, permutation, peak, banks
``u_fft.u_bank0`` .. ``3``      ``rim_sram_bank``   wrapper of RM_IHPSG13_2P_256x32 (``u_mem``)
``u_cordic``                    ``rim_cordic``      shared CORDIC
``u_newton``                    ``rim_newton``      window, divider, Gauss-Newton iterations
``u_nco``                       ``rim_nco``         quadratic phase accumulator
``u_cmac``                      ``rim_cmac``        complex multiply-accumulate, subtraction
``u_ring``                      ``rim_ring``        ring node, configuration, status crossing
==============================  ==================  =============================================

Common wrappers: ``rim_cg`` (``sg13g2_slgcp_1``: GATE = enable, SCE =
``scan_en``, CLK, GCLK), ``rim_sync`` (two-flop synchroniser, flops
``sync_q[1:0]``, first stage ``sync_q[0]``), ``rim_rst_sync`` (two flops,
``test_mode`` bypass).

Conventions
===========

* Complex words are ``{imag[15:0], real[15:0]}`` (Q high, I low), as on the
  buses.
* A pulse is high for one cycle. A level is held until acknowledged.
* Every macro input is driven from a register; every macro output is captured in
  a register before any logic.
* A register that loads on an enable, or whose data travels with a valid,
  sits behind a ``rim_cg`` gate opened by that enable or valid. Valids,
  synchronisers, the port registers and registers under 32 bits are clocked
  directly, each group with its basis in the table of the Clock gates note.
* Signals between ``rim_seq`` and the raw ports are registered at both ends and
  wired directly. Between ``rim_eng`` and each raw port, ``rim`` adds one more
  register stage each way, so the 1.4 mm passes never limit the period.

Raw port engine interface (``rim_eng`` to each ``rim_rawport``)
===============================================================

==================  ===  ===  ===========================================================
Signal              Dir  W    Meaning
==================  ===  ===  ===========================================================
``eng_req_vld``     in   1    request valid
``eng_req_we``      in   1    1: write, 0: read
``eng_req_set``     in   1    raw set (0: A, 1: B)
``eng_req_addr``    in   9    sample index
``eng_req_wdat``    in   64   write data, both channels
``eng_req_rdy``     out  1    registered; requests may be sent in any cycle after a cycle
                              with ``eng_req_rdy`` high, up to 4 beyond the last high cycle
``eng_rsp_vld``     out  1    read data valid, in request order
``eng_rsp_dat``     out  64   read data
``eng_busy``        out  1    a request is queued or not yet performed
==================  ===  ===  ===========================================================

The request queue holds 8 entries; ``eng_req_rdy`` is high while at least 5 are
free. The engine's work is complete when it has sent its last write and seen
``eng_busy`` low for two cycles (the pipeline between the two is 2 stages).

Job interface (``rim_seq`` to ``rim_eng``)
==========================================

==================  ===  ======  ===========================================================
Signal              Dir  W       Meaning
==================  ===  ======  ===========================================================
``job_vld``         out  1       the job slot is full (level)
``job_ack``         in   1       pulse: the engine has taken the job, the slot is free
``job_set``         out  1       raw set
``job_start``       out  9       merged burst start
``job_end``         out  9       merged burst end
``job_ref``         out  2       reference channel
``job_slope``       out  8x16    slope grid of the job's chirp
``eng_done``        in   1       pulse: the engine has completed a job
``eng_cycles``      in   16      cycles from ``job_ack`` to ``eng_done``, with ``eng_done``
==================  ===  ======  ===========================================================

Dechirp and FFT (``rim_eng`` to ``rim_dechirp`` and ``rim_fft``)
================================================================

``rim_dechirp``

==================  ===  ============  ========================================================
Signal              Dir  W             Meaning
==================  ===  ============  ========================================================
``start``           in   1             pulse: clear phase accumulators and n, latch ``slope``
``slope``           in   8x16          slope grid
``x_vld``           in   1             input sample valid (n = 0..127 in order)
``x_rdy``           out  1             dechirp can take a sample this cycle
``x_dat``           in   32            sample (zero for n >= L)
``wr_vld``          out  1             lane outputs valid
``wr_ctx``          out  2             context c; lane l holds trial ``c*FFT_LANES + l``
``wr_n``            out  7             point index
``wr_dat``          out  LANESx32      lane outputs
``done``            out  1             pulse after the last write (n = 127, last context)
==================  ===  ============  ========================================================

Each input sample is used ``DECH_CTX`` times, one context per cycle, so ``x_rdy``
is high one cycle in ``DECH_CTX``.

``rim_fft``

==================  ===  ============  ========================================================
Signal              Dir  W             Meaning
==================  ===  ============  ========================================================
``dw_vld``          in   1             dechirp write (``wr_*`` of ``rim_dechirp``)
``dw_ctx``          in   2
``dw_n``            in   7
``dw_dat``          in   LANESx32
``run``             in   1             pulse: run the seven stages over the eight trials
``done``            out  1             pulse: transform and peak search complete
``peak_trial``      out  3             valid from ``done`` until the next ``run``
``peak_bin``        out  7             natural-order bin
``peak_mag``        out  17
``ext_wr_vld``      in   1             generic bank write (after ``done``)
``ext_wr_bank``     in   2
``ext_wr_addr``     in   8
``ext_wr_dat``      in   32
``ext_rd_vld``      in   1             generic bank read
``ext_rd_bank``     in   2
``ext_rd_addr``     in   8
``ext_rd_rvld``     out  1             read data valid, ``FFT_EXT_RD_LAT`` cycles after the request
``ext_rd_dat``      out  32
``busy``            out  1             stages running
==================  ===  ============  ========================================================

The engine uses bank 0 for ``theta`` (addresses 0..N-1) and bank 1 for
``s[n]`` (address ``n - start``).

CORDIC, Newton, NCO, CMAC
=========================

``rim_cordic``: one operation a cycle, ``CORDIC_LAT`` cycles.

==================  ===  ============  ========================================================
Signal              Dir  W             Meaning
==================  ===  ============  ========================================================
``in_vld``          in   1
``in_mode``         in   1             0: vectoring of (``in_x``, ``in_y``), 1: rotation by ``in_phase``
``in_x``            in   16
``in_y``            in   16
``in_phase``        in   16
``in_tag``          in   CORDIC_TAGW   carried to the output unchanged
``out_vld``         out  1
``out_theta``       out  16            vectoring result
``out_x``           out  16            rotation result, real
``out_y``           out  16            rotation result, imaginary
``out_tag``         out  CORDIC_TAGW
==================  ===  ============  ========================================================

``rim_newton``

==================  ===  ======  ================================================================
Signal              Dir  W       Meaning
==================  ===  ======  ================================================================
``start``           in   1       pulse, with ``seg_start``, ``seg_end`` (9), ``peak_bin`` (7),
                                 ``slope`` (16, K of the peak trial)
``win_vld``         out  1       pulse: window known
``win_start``       out  9       first window sample ``t_c - N/2``
``win_len``         out  2       0: N = 8, 1: 16, 2: 32, 3: 24
``c0_vld``          in   1       pulse: ``theta[t_c]`` for the initial c0
``c0_theta``        in   16
``th_rdy``          out  1       ready for the next pass of N thetas (level)
``th_vld``          in   1       theta of the next window sample, in order
``th_dat``          in   16
``fin_vld``         out  1       pulse: three iterations done, NCO start values valid
``phi_s``           out  32      phi(u_s), u_s = 2*(seg_start - t_c) + 1
``dphi_s``          out  32      phi(u_s + 2) - phi(u_s)
``ddphi``           out  32      8*c2
==================  ===  ======  ================================================================

``rim_nco``: ``load`` (pulse, with ``phi``, ``dphi``, ``ddphi``), ``step``
(advance one sample), ``phase`` (16 bits, ``(phi + 2^15) >> 16`` of the current
sample).

``rim_cmac``

==================  ===  ======  ================================================================
Signal              Dir  W       Meaning
==================  ===  ======  ================================================================
``clr``             in   1       pulse: clear the four accumulators, latch ``fit_log2`` (3)
``op_vld``          in   1       operation valid
``op_sub``          in   1       0: accumulate ``x * conj(s)`` into channel ``op_ch``;
                                 1: subtract, giving ``sat16(x - a[op_ch]*s)``
``op_ch``           in   2
``op_x``            in   32
``op_s``            in   32
``amp``             in   1       pulse: compute a[0..3] from the accumulators
``amp_done``        out  1       pulse: amplitudes ready
``res_vld``         out  1       subtraction result valid, ``CMAC_LAT`` cycles after ``op_vld``
``res_ch``          out  2
``res_dat``         out  32
==================  ===  ======  ================================================================

Configuration and status (``rim_ring``)
=======================================

==================  ===  ============  ========================================================
Signal              Dir  W             Meaning
==================  ===  ============  ========================================================
``cfg``             out  cfg_t         committed configuration, core domain
``status``          in   16x16         status counters, core domain (index as in ``rim_pkg``)
==================  ===  ============  ========================================================

``rim_seq`` copies ``cfg`` into its active set at each sample 0 and drives the
detectors' thresholds from the active set.

Ring crossings
==============

``rim_ring`` is the only unit with registers on both clocks. Four single-bit
toggles and flags cross through ``rim_sync``, and two wide register banks
cross as held data. A bank is loaded in the source domain in the same edge as
its request toggle, is not loaded again until the acknowledge returns, and is
captured in the destination domain only in the cycle after the synchronised
toggle changes (the qualified scheme). Every capture register of held data is
clocked through ``rim_cg``, whose enable comes from that synchroniser.

==================  ===================================  =======================================  ============
Crossing            Source register (domain)             Destination (domain)                     Scheme
==================  ===================================  =======================================  ============
commit request      ``u_ring.cfg_req_q`` (ring_clk)      ``u_ring.u_cfg_req_sync.sync_q[0]``      synchroniser
                                                         (clk)
committed set       ``u_ring.cfg_hold_q`` (ring_clk,     ``u_ring.cfg_q`` (clk), clock gate       qualified
                    163 bits)                            ``u_ring.u_cfg_cg``, enable from
                                                         ``u_ring.u_cfg_req_sync``
commit acknowledge  ``u_ring.cfg_ack_q`` (clk)           ``u_ring.u_cfg_ack_sync.sync_q[0]``      synchroniser
                                                         (ring_clk)
core running        ``u_ring.core_run_q`` (clk)          ``u_ring.u_core_run_sync.sync_q[0]``     synchroniser
                                                         (ring_clk)
status request      ``u_ring.sts_req_q`` (clk)           ``u_ring.u_sts_req_sync.sync_q[0]``      synchroniser
                                                         (ring_clk)
status copy         ``u_ring.sts_hold_q`` (clk,          ``u_ring.sts_cap_q`` (ring_clk), clock   qualified
                    256 bits)                            gate ``u_ring.u_sts_cap_cg``, enable
                                                         from ``u_ring.u_sts_req_sync``
status acknowledge  ``u_ring.sts_ack_q`` (ring_clk)      ``u_ring.u_sts_ack_sync.sync_q[0]``      synchroniser
                                                         (clk)
==================  ===================================  =======================================  ============

The sign-off crossing configuration names the seven source registers as
``from``. The source clock gates are ``u_ring.u_cfg_hold_cg`` (ring_clk) and
``u_ring.u_sts_hold_cg`` (clk). ``ring_rst_n`` and ``core_rst_n`` come from
``u_rst_ring`` and ``u_rst_core`` and reach each domain's registers only as
resets. In ``test_mode`` they carry ``rst_n`` straight through.

Timing of the handshakes
------------------------

=====================================  ==============================================================
Event                                  Cycles
=====================================  ==============================================================
ring byte in to ``ring_out_*``         1 ``ring_clk``
APPLY taken to request toggle          1 ``ring_clk`` (the staging set is loaded into ``cfg_hold_q``)
request toggle to ``cfg``              3rd ``clk`` edge after the toggle
request toggle to next send            3 ``ring_clk`` when 3 ``clk`` periods are shorter than one
                                       ``ring_clk`` period
status copy to ``sts_cap_q``           3rd ``ring_clk`` edge after the copy
status period                          ``STATUS_PERIOD`` ``clk`` cycles, counted freely from reset
=====================================  ==============================================================

Held data is stable from its toggle until the acknowledge returns, at least
two destination periods before it is captured. The paths from ``cfg_hold_q``
and ``sts_hold_q`` and into the first synchroniser stages are bounded by
``set_max_delay -ignore_clock_latency`` of one core period (8.695 ns) with
``set_false_path -hold`` (Potomac-RIM: Architecture, section 5).

An APPLY taken while a commit is in flight is remembered and sent when the
acknowledge returns. It carries the staging registers as they stand at that
moment, so a write between the second APPLY and its send is included. A copy
of status that falls due while the previous one is unacknowledged waits for
the acknowledge, and the period counter keeps running, so the next copy is on
time. An APPLY waits only after a reset of one domain or with a core clock
period above about 20 ns; a status copy waits only after a reset of one
domain.

Reset of one domain
-------------------

A reset of the core domain clears the core's acknowledge and can swallow a
toggle that arrives during it. The core therefore drives ``core_run_q``, low
while it is in reset, and the ring sends its held set once more when it sees
the core running again and the handshake idle. The same resend follows every
ring reset, with the held set at its reset value. This gives a fixed outcome
for each case:

===================  ========================================================================
Reset                Outcome at the ring node
===================  ========================================================================
both domains         staging and committed sets at their reset values, status copy zero
ring domain alone    staging at reset values; ``cfg`` returns to the reset set within one
                     handshake after the ring leaves reset; a pending APPLY is dropped
core domain alone    ``cfg`` holds the reset set during the reset and then returns to the last
                     set the ring sent; a pending APPLY is sent after that resend
===================  ========================================================================

After a reset of one domain the status copy read on the ring is zero, the last
copy taken before the reset, or a newer one, until the first copy after the
reset has crossed. A copy whose toggle is cut by a core reset within three
``ring_clk`` periods is lost. The resend depends on ``u_core_run_sync`` seeing
the core reset, which the minimum reset length of three ``ring_clk`` periods
(specification, Reset) guarantees.

Stream units
============

The stream side is ``rim_seq`` at the centre and one ``rim_rawport`` at each
end (``u_west`` for channels 0-1, ``u_east`` for channels 2-3), each with two
``rim_envdet`` (``u_det0``, ``u_det1``) and two ``rim_sram_raw`` (``u_raw_a``,
``u_raw_b``). The rules they implement are those of the specification
(Stream timing, Detection). ``rim`` connects the ports below directly. Every
signal between ``rim_seq`` and a raw port leaves a register in one unit and
enters a register in the other, so the 1.4 mm passes take a whole cycle.

Both raw ports and ``rim_seq`` register ``smp_vld`` from the pin and run the
same framing registers on it (sample count, idle-cycle count, time since the
last accepted sample 0, raw set, slot). They therefore agree on sample 0,
acceptance, index, set and slot without exchanging them. The slot of a sample
is the count of valid samples since reset, mod 8, early chirps included; it
indexes the fill buffer. ``rim_seq`` delays its own per-sample tags by
``SEQ_DET_LAT`` and checks that both ports' detection results arrive with
them (assertion ``a_det_align``).

Fill buffer and skid
--------------------

Sample *n* can only be written when the detection of sample n + 7 has been
merged, which is ``DET_LAT`` + 4 = 7 cycles after sample n + 7 leaves the input
register, longer than the 5-cycle strobe gap to sample n + 8 that reuses the
entry ``n & 7``. Each stored sample therefore passes through a one-word skid
register and enters its fill buffer entry once that entry has been written to
its macro. The skid and the detectors' shared floor and threshold arithmetic
(rim_envdet, below) require stored samples at least ``SMP_GAP_MIN`` = 4
cycles apart. On-strobe gaps are 5 and 6, so a sample one cycle off its strobe
is still taken. Closer samples raise ``a_sample_gap`` in the raw port.

Sequencer to raw ports
----------------------

``rim_seq`` drives the same signals to both raw ports.

==================  ===  =====  =============================================================
Signal              Dir  W      Meaning
==================  ===  =====  =============================================================
``thr_on``          out  8      active set, copied from ``cfg`` at each accepted sample 0
``thr_off``         out  8
``floor_min``       out  16
``floor_shift``     out  3
``fill_mask``       out  8      pulse per slot: the class of that slot's sample is final
``fill_zero``       out  8      class of the slots in ``fill_mask``, 1: written as zero
``drain_vld``       out  1      pulse: read sample ``drain_addr`` of set ``drain_set``
``drain_set``       out  1
``drain_addr``      out  9
``blank_vld``       out  1      pulse at T_r: write zeros over ``blank_start`` .. ``blank_end``
``blank_set``       out  1
``blank_start``     out  9
``blank_end``       out  9
``det_vld``         in   2      detection result of a sample, bit 0 west, bit 1 east
``det_burst``       in   4      ``in_burst`` per channel, channel c in bit c
``det_avg``         in   4x17   ``avg`` per channel
==================  ===  =====  =============================================================

A sample's fill request normally carries one slot. The request made with the
detection of sample 511, or at the short close of a chirp, carries every slot
still waiting, so all fill writes of a candidate are queued before its job or
blanking job leaves ``rim_seq`` at T_r. The raw port writes requested entries
in slot order at the second priority of its arbiters, so no blanking or engine
write reaches an address before its fill write.

rim_rawport
-----------

==================  ===  =====  =============================================================
Signal              Dir  W      Meaning
==================  ===  =====  =============================================================
``clk``, ``rst_n``  in   1
``scan_en``         in   1      test enable of the clock gates
``smp_vld``         in   1      pin
``smp_dat``         in   64     pins ``smp_dat[64p+63:64p]``, ``{ch(2p+1), ch(2p)}``
``res_dat``         out  64     pins ``res_dat[64p+63:64p]``, zero outside a residual slot
``thr_on`` ..       in          detector configuration from ``rim_seq``
``det_vld``         out  1      to ``det_vld[p]`` of ``rim_seq``
``det_burst``       out  2      channel 2p+i in bit i
``det_avg``         out  2x17
``fill_*``,         in          from ``rim_seq``
``drain_*``,
``blank_*``
``eng_*``                       raw port engine interface (above), both directions
==================  ===  =====  =============================================================

The raw macros hold whole words, so their bit masks are tied high. Clock
gates (``rim_cg``) hold the skid, each fill buffer entry, each engine
request queue entry and the engine response word, and are enabled only in the
cycle the register is loaded.
A fill buffer entry holds the sample word only: entries reach their macro in
sample order from sample 0 and the buffer is empty at an accepted sample 0, so
the write address is a count of fill writes and the set is that of the open
chirp. The macro address and data registers of ``rim_sram_raw`` load only on
a request and hold in between, which the macro ignores while ``A_MEN`` is low.
Its read data register loads in the cycle after a read.

rim_envdet
----------

==================  ===  =====  =============================================================
Signal              Dir  W      Meaning
==================  ===  =====  =============================================================
``clk``, ``rst_n``  in   1
``scan_en``         in   1      test enable of the window and stage clock gates
``in_vld``          in   1      sample of an accepted chirp, from the raw port input register
``in_first``        in   1      sample 0
``in_ge7``          in   1      index >= 7
``in_eq7``          in   1      index = 7
``in_dat``          in   32     ``{Q, I}``
``floor``           out  21     ``floor_q``
``dec_avg``         out  17     ``avg`` of the sample under decision (stage 3)
``floor_upd``       in   21     floor update from the raw port, in the cycle it serves this
                                detector
``lvl``             in   21     threshold level of the current state, registered in the raw
                                port
``out_vld``         out  1      ``DET_LAT`` = 3 cycles after ``in_vld``
``out_burst``       out  1      ``in_burst[n]``
``out_avg``         out  17     ``avg[n]``
==================  ===  =====  =============================================================

Parameter ``LATE_FLOOR``: 0 for ``u_det0``, 1 for ``u_det1``.

Stage 1 forms ``|I| + |Q|``, stage 2 the moving sum, stage 3 the decision and
the floor register. The floor update, ``floor_eff`` and the 17x8 threshold
product are shared by the two detectors of a raw port and sit in
``rim_rawport``. The compare uses one level per state: ``16*avg > P`` is
``avg >= (P + 16) >> 4`` and ``16*avg < P`` is ``avg < (P + 15) >> 4``, so
``lvl = (floor_eff * THR + (burst ? 15 : 16)) >> 4`` with THR = THR_OFF in a
burst, else THR_ON, and stage 3 compares ``avg >= lvl``. With D the decision
cycle of a sample:

=====  ======================================  ======================================
Cycle  ``u_det0``                              ``u_det1``
=====  ======================================  ======================================
D      decision; floor update written          decision
D + 1  ``floor_eff`` registered                floor update written (from ``out_avg``)
D + 2  product registered in ``lvl0_q``        ``floor_eff`` registered
D + 3  ``lvl0_q`` held                          product registered in ``lvl1_q``
D + 4  next decision at the earliest           next decision at the earliest
=====  ======================================  ======================================

The product is registered before the compare, and ``floor_eff`` before the
product. ``lvl0_q`` is loaded in every cycle but D + 3; the load at the end of
D + 2 is the first from the floor written in D. ``lvl1_q`` is loaded only at
the end of D + 3.

rim_seq
-------

==================  ===  ======  ============================================================
Signal              Dir  W       Meaning
==================  ===  ======  ============================================================
``clk``, ``rst_n``  in   1
``scan_en``         in   1       test enable of the clock gates
``smp_vld``         in   1       pin
``res_vld``         out  1       pin
``cfg``             in   cfg_t   committed set from ``rim_ring``
``status``          out  16x16   counters, index as in ``rim_pkg``
raw port signals                 sequencer to raw ports (above), both directions
``job_*``,                        job interface (above), both directions
``eng_done``,
``eng_cycles``
==================  ===  ======  ============================================================

The active set takes the value ``cfg`` has in the cycle after sample 0 of an
accepted chirp was presented, so a commit must reach ``cfg`` before that cycle
to apply to the chirp. The job slot takes the slope grid from the active set at
T_r. The active set is replaced only at the next accepted sample 0, after T_r
of every candidate of the chirp (assertion ``a_config_held``), so the grid is
the one in force at the job's own sample 0. The active set resets to zero:
every accepted chirp loads it at its sample 0 before any use. The reference
channel is tracked as the largest ``avg`` of the candidate run, with the lowest
channel on equal values, one cycle behind the merge. Counters are updated one
cycle after their event.

Fixed latencies
---------------

Cycles are counted from the cycle a sample is presented on ``smp_vld``,
``smp_dat`` (A), and from the cycle ``rim_seq`` issues a drain read (x).

=====================================================  ==========  ====================
Step                                                   Cycle       Constant
=====================================================  ==========  ====================
sample in the input registers of the raw ports and
``rim_seq``                                            A + 1
detection result at the raw port outputs (``det_*``)   A + 4       ``DET_LAT`` = 3
detection result in ``rim_seq``                        A + 5       ``SEQ_DET_LAT`` = 4
fill request of sample n - 7 at ``rim_seq`` outputs    A + 6
that fill request in the raw port, earliest grant      A + 7
``job_vld`` rises, ``blank_vld``                       T_r         ``READY_DELAY`` = 8
drain read issue                                       x
``drain_vld`` at ``rim_seq`` outputs                   x + 3       ``DRAIN_PAD`` = 3
drain read granted in the raw port                     x + 4
macro inputs registered, read at the next edge         x + 5
read data register (``rim_sram_raw``)                  x + 7       ``RAW_RD_LAT`` = 3
``res_dat`` and ``res_vld`` at the pins                x + 8       ``DRAIN_LEAD`` = 8
=====================================================  ==========  ====================

``DRAIN_LEAD`` is as ``rim_pkg`` gives it. The drain read of sample *k* is
issued in cycle S_N + slot(k) + 7360 - 8, the deadline D of the specification
(Engine jobs and the deadline). An engine write completed by D is in the macro
five cycles before the read. ``READY_DELAY`` must be at least 7: the fill
requests of a candidate leave ``rim_seq`` at A + 6 of the sample that ends it.

On the engine port a request is written into the queue in the cycle it
arrives, can be granted from the next cycle, and a read returns on
``eng_rsp_vld`` four cycles after its grant. ``eng_req_rdy`` is registered
from the occupancy after the cycle's enqueue and grant. ``eng_busy`` is
registered and is high after a request arrives until its macro access has
been performed and, for a read, its response is out.
