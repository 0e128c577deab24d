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
``u_west.u_raw_a``, ``u_raw_b``  ``rim_sram_raw``    wrapper of RM_IHPSG13_1P_512x64 (``u_mem``)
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
``in_x``, ``in_y``  in   16 each
``in_phase``        in   16
``in_tag``          in   CORDIC_TAGW   carried to the output unchanged
``out_vld``         out  1
``out_theta``       out  16            vectoring result
``out_x``, ``out_y``  out  16 each     rotation result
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
``win_len``         out  2       0: N = 8, 1: 16, 2: 32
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
``op_x``, ``op_s``  in   32 each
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
