==========================================
Potomac-RIM interference mitigation engine
==========================================

The engine removes one interference burst per chirp from the four receive
channels of the radar SoC. Samples of a chirp are stored in a raw buffer while
four envelope detectors mark bursts. When the first burst of a chirp closes, the
engine estimates the interfering chirp (dechirp against eight trial slopes, FFT,
peak, three Newton iterations on the unwrapped phase), synthesises it, fits one
complex amplitude per channel and writes the residuals back in place. Every
sample leaves on the residual bus exactly 7,360 core cycles after it arrived.

This document is the specification. It takes its names and its plan from the
architecture (Potomac-RIM: Architecture) and its targets from the Statement of
Work. Where the two are silent, this document decides. The reference model
(``model/rim_model.py``) implements every rule below bit for bit.

.. contents::
   :local:
   :depth: 1

Ports
=====

All signals are synchronous to the rising edge of the clock named. Inputs are
sampled, outputs are launched, by registers at the ports. A value presented in
cycle *c* is on the port between rising edges c-1 and c and is sampled by the
receiving register at edge *c*; an output presented in cycle *c* is therefore
launched by its port register at edge c-1.

=================  =====  ===  ========  =================================================
Port               Dir    W    Clock     Function
=================  =====  ===  ========  =================================================
``clk``            in     1    -         core clock, 115 MHz (8.695 ns)
``ring_clk``       in     1    -         register-ring clock, 25 MHz, asynchronous
``rst_n``          in     1    async     reset, active low, both domains
``smp_vld``        in     1    clk       sample valid
``smp_dat``        in     128  clk       samples {ch3, ch2, ch1, ch0}, each {Q[15:0], I[15:0]}
``res_vld``        out    1    clk       residual valid
``res_dat``        out    128  clk       residuals, same packing
``ring_in_vld``    in     1    ring_clk  ring byte valid
``ring_in_dat``    in     8    ring_clk  ring byte
``ring_out_vld``   out    1    ring_clk  ring byte valid, forwarded
``ring_out_dat``   out    8    ring_clk  ring byte, forwarded or replaced
``scan_en``        in     1    static    scan shift enable
``test_mode``      in     1    static    test mode (bypasses reset synchronisers)
``scan_in``        in     8    clk/ring  scan chain inputs (chain 7 on ``ring_clk``)
``scan_out``       out    8    clk/ring  scan chain outputs (tied low in the RTL)
=================  =====  ===  ========  =================================================

Channel *c* occupies ``smp_dat[32c+31:32c]``: I in the low half, Q in the high
half, both two's complement. ``res_dat`` packs the residuals the same way.

Stream timing
=============

Framing
-------

The core counts valid samples. Sample 0 of a chirp is the first valid sample
after reset, or the first one after 512 samples have been counted, or the first
one after a short chirp was closed. The cycle in which sample 0 is presented is
S\ :sub:`N` for chirp *N*.

* **Short chirp.** If no valid sample arrives for ``GAP_MAX`` = 64 cycles while
  a chirp holds between 1 and 511 samples, the chirp is closed with the samples
  it has (count *C* < 512). The next valid sample is sample 0 of a new chirp.
  The ``frame_short`` counter is incremented.
* **Early chirp.** A chirp whose sample 0 arrives less than 3,680 cycles after
  S of the last accepted chirp is not accepted: its samples are counted for
  framing but not stored, processed or output. ``frame_early`` is incremented.
  The first chirp after reset is always accepted.

Strobe and rotation
-------------------

At 20 Msps four samples arrive every 23 cycles, with gaps of 5 or 6 cycles in
one of four rotations. The core measures the rotation of each accepted chirp
from the arrival offsets of samples 1, 2 and 3 relative to sample 0:

========  ==================  =====================
Rotation  Gaps from sample 0  Offsets ``OFF[0..3]``
========  ==================  =====================
0         5, 6, 6, 6          0, 5, 11, 17
1         6, 6, 6, 5          0, 6, 12, 18
2         6, 6, 5, 6          0, 6, 12, 17
3         6, 5, 6, 6          0, 6, 11, 17
========  ==================  =====================

The offsets of samples 1 to 3 select the rotation whose three offsets all match.
If none matches, or the chirp holds fewer than four samples, rotation 0 is
used. The slot of sample *k* is::

    slot(k) = 23 * (k >> 2) + OFF[k & 3]

The legal stream is the strobe of one rotation: sample *k* of a chirp arrives
in cycle S\ :sub:`N` + slot(k), and a chirp may end after any sample (short
chirp). Any other stream is outside the interface. A sample *k* that arrives in
another cycle is an off-strobe sample and increments ``off_strobe``; a sample
at most one cycle off its strobe, with its neighbours on theirs, is stored and
processed as usual and leaves in its slot. Samples 1, 2 and 3 are judged
against the rotation chosen from them, so they are never off-strobe unless no
rotation matched.

Fixed latency
-------------

Residual *k* of an accepted chirp *N* is presented on ``res_dat`` with
``res_vld`` high in cycle S\ :sub:`N` + slot(k) + 7,360, for k = 0 to C-1. Every
sample of the legal stream therefore leaves exactly 7,360 cycles after it
arrived. In every other cycle ``res_vld`` is low and ``res_dat`` is zero.
Because accepted chirps start at least 3,680 cycles apart and a chirp spans at
most 2,939 cycles, the output slots of two chirps never overlap.

Raw buffers
-----------

Accepted chirp *N* uses raw set ``N mod 2`` (set A for even, B for odd; *N*
counts accepted chirps from 0 after reset). The west raw port holds channels 0
and 1, the east raw port channels 2 and 3. A 64-bit word at address *k* holds
sample *k* of both channels of its port: ``{ch(2p+1), ch(2p)}``.

Each raw macro has one port and a fixed-priority arbiter:

1. drain read of the chirp two intervals back,
2. fill write of the chirp being received,
3. blanking write,
4. engine read or write.

Fill writes wait in the raw port's fill buffer (eight entries, indexed by
``k & 7``), so a fill write displaced by a drain read goes out in the next free
cycle. A sample period leaves at least three free cycles. An assertion in the
raw port checks that each macro sees at most one access per cycle, and that no
fill buffer entry is overwritten while it is still pending.

Detection
=========

Envelope detector (one per channel)
-----------------------------------

For sample *n* of a chirp (index 0 to C-1):

* magnitude ``m = |I| + |Q|`` (17 bits unsigned);
* moving sum over the last eight samples of this chirp,
  ``sum = m[n] + ... + m[max(0, n-7)]``, and ``avg = sum >> 3`` (17 bits);
* the noise floor ``floor_q`` is an unsigned 21-bit value in units of 1/16;
  its reset value is 2\ :sup:`21`-1;
* ``floor_eff = max(floor_q >> 4, FLOOR_MIN)``.

Detection starts at n = 7, when the window is full. From n = 7 on, per sample:

* idle, and ``16*avg > floor_eff * THR_ON``: enter the burst (an *on* event);
* idle otherwise: ``floor_q += (16*avg - floor_q) >>> FLOOR_SHIFT``, a signed
  difference and an arithmetic (floor) shift, result clipped to 0..2\ :sup:`21`-1;
* in a burst, and ``16*avg < floor_eff * THR_OFF``: leave the burst;
* in a burst otherwise: stay; the floor is frozen.

``in_burst[n]`` is the state after sample *n*. At sample 0 of every chirp the
detector returns to idle and clears its window. If the previous accepted chirp
held at least eight samples and the detector was in a burst at every sample
from 7 to its last sample, the floor is
reloaded at sample 0 with ``16*avg`` of that last sample, so that a gain step
cannot hold a detector in a burst for ever (design review DR-5). A burst does
not survive a chirp boundary.

THR_ON and THR_OFF are unsigned 8-bit factors in units of 1/16. FLOOR_SHIFT is
1 to 7. Each detector uses the configuration in force at sample 0 of the chirp.

Merged bursts
-------------

The four detectors are merged: ``M[n] = in_burst0[n] | ... | in_burst3[n]``.
Each maximal run of M = 1 from n\ :sub:`a` to n\ :sub:`b` is a merged burst
with

* ``start = max(n_a - 7, prev_end + 1)``, where ``prev_end`` is the end of the
  previous merged burst of this chirp (-1 if none), since the moving average
  lags the burst by up to seven samples;
* ``end = n_b``; the burst closes at sample n\ :sub:`b` + 1, or at the end of
  the chirp if n\ :sub:`b` is its last sample (counted in ``closed_at_end``);
* ``L = end - start + 1``;
* the interfered range ``[istart, iend]`` with ``istart = max(start, n_a - 2)``,
  or ``istart = start`` if n\ :sub:`a` = 7 (the burst was present when
  detection began), and ``iend = max(istart, n_b - 7)``, and
  ``Li = iend - istart + 1``. A strong
  interferer crosses the on-threshold within one or two samples of its first
  sample, and the moving average holds it for seven samples after its last, so
  ``[start, end]`` is the range to blank and ``[istart, iend]`` the range to
  estimate and subtract;
* per channel, ``peak_c = max(avg_c[n])`` over n = n\ :sub:`a` .. n\ :sub:`b`;
  the reference channel is the one with the largest peak, the lowest index on
  a tie.

The first merged burst of a chirp is the *candidate*. Every later merged burst
is blanked (``blank_later``).

Per-sample class
----------------

Each sample is written to the raw buffer seven samples after it arrived, when
its class is final (the raw port delays the fill in its fill buffer):

* in a later merged burst, or in the candidate at an index
  ``>= start + LONG_KEEP`` (``LONG_KEEP`` = 140): written as zero in all four
  channels;
* otherwise written as received.

Sample *n* is written in the cycle after the detection of sample n + 7 has been
merged. After the last sample of a chirp, the remaining samples are flushed in
index order.

Outcome of the candidate
------------------------

======================  =======================================================
Candidate               Outcome
======================  =======================================================
Li < 8                  blanked, ``blank_short``: zeros over [start, end]
Li > 128                blanked, ``blank_long``: zeros over
                        [start, min(end, start + LONG_KEEP - 1)] (the rest were
                        zeroed at fill)
8 <= Li <= 128          removed by the engine if the job is accepted
                        (``removed``), else blanked over [start, end]
                        (``overrun``)
======================  =======================================================

A removed candidate's residuals are written over [istart, iend]; the samples
of [start, end] outside that range leave as received. Because istart is at
most five samples after start and end at most seven after iend, a candidate
with Li <= 128 has no sample at or beyond ``start + LONG_KEEP``.

A blanking job and an engine job for a candidate become ready after the fill
write of the candidate's last sample (``end``) has been queued, so their writes
never precede a fill write of the same address. For the acceptance rule below
the ready cycle is defined arithmetically, whatever the pipeline: with
``A(k)`` the arrival cycle of sample *k* and *C* the chirp's sample count,

* ``T_r = A(end + 7) + READY_DELAY`` if end + 7 < C;
* ``T_r = A(C - 1) + READY_DELAY`` if the chirp is full (C = 512);
* ``T_r = A(C - 1) + GAP_MAX + READY_DELAY`` for a short chirp.

``READY_DELAY`` = 8. A short chirp is closed when no valid sample arrives in
the ``GAP_MAX`` cycles after its last one; a sample that arrives ``GAP_MAX`` + 1
or more cycles after the previous one starts a new chirp (only while the chirp
holds 1 to 511 samples).

Engine jobs and the deadline
----------------------------

The deadline of a job is the cycle in which the drain read of its first sample
is issued, ``D = S_N + slot(istart) + 7360 - DRAIN_LEAD`` with
``DRAIN_LEAD`` = 8. The sequencer reserves engine time with a worst-case
figure ``W_MAX`` (``rim_pkg``; 3,650 cycles at four lanes, 5,700 at two). With ``T_r`` the
ready cycle and ``R`` the end of the last reservation::

    T_s = max(T_r, R);  accept if no job is waiting and T_s + W_MAX <= D

On acceptance ``R = T_s + W_MAX`` and the job waits in the one-entry job slot
until the engine is free. The engine never takes more than ``W_MAX`` cycles for
a job (assertion), so it always starts no later than ``T_s``. A job that is not
accepted is blanked as an overrun.

With four lanes a job is always accepted in a stream of chirps at least 3,680
cycles apart. With two lanes the engine takes about 5,400 cycles, so a
candidate that follows a removed one is an overrun unless the rule above
accepts it, as it does when the first burst lies early in its chirp and the
second late in its own (design review DR-2).

Configuration snapshot
----------------------

Ring writes go to staging registers. A write of exactly 1 to ``APPLY`` commits all
of them in one handshake into the core's committed set. At sample 0 of each chirp
the committed set is copied into the chirp's active set, used by the detectors
for that chirp. When the candidate closes (before the next sample 0), the
active slope grid is copied into the job, so a job always runs on the
configuration in force at its own chirp's sample 0, however long it waits
(design review DR-4; second review case 5).

Estimation
==========

The job carries the raw set, the interfered range as ``start`` = istart and
``end`` = iend, so ``L`` = Li below, the reference channel *r* and the slope
grid ``K[0..7]``. Below, ``x[n]`` is the reference channel's sample *n* and
``x_c[n]`` channel *c*'s, both as stored. The segment centre is
``ctr = (L - 1) >> 1``.

Dechirp
-------

Slope code ``K`` is signed 16-bit; the slope is ``k = K * 2^-19`` turns per
sample squared, and a trial chirp is ``exp(j*2*pi*k*n^2/2)``. For each trial
*t* = 0..7 and n = 0..127:

* phase ``P_t[n] = (16 * K[t] * (n - ctr)^2) mod 2^24`` (units of
  2\ :sup:`-24` turn), referred to the segment centre so that the dechirped
  tone of a matching trial lies near bin 0; the RTL accumulates it with
  ``P[0] = 16*K*ctr^2``, ``F[0] = 16*K*(1 - 2*ctr)``, ``F[n+1] = F[n] + 32*K``,
  ``P[n+1] = P[n] + F[n]``, all mod 2\ :sup:`24`;
* phasor index ``i = P_t[n] >> 16`` (8 bits) into the table ``PC[i]``,
  ``PS[i]`` (cos and sin, below);
* input ``u[n] = x[start + n] >>> 4`` per component (12 bits) for n < L,
  else 0 (zero padding); the estimate needs no more than 12 bits of the
  interferer, and the narrower products keep the four lanes' sixteen
  multipliers small;
* output ``yr = (ur*PC + ui*PS + 2^7) >>> 8``,
  ``yi = (ui*PC - ur*PS + 2^7) >>> 8``, 16 bits each.

Phasor table: ``Q[j] = round(2047 * sin(2*pi*j/256))`` for j = 0..64 (round
half away from zero, 12 bits), and for i = 0..255 with ``q = i >> 6`` and
``j = i & 63``:

===  ===========  ===========
q    PC[i]        PS[i]
===  ===========  ===========
0    Q[64 - j]    Q[j]
1    -Q[j]        Q[64 - j]
2    -Q[64 - j]   -Q[j]
3    Q[j]         -Q[64 - j]
===  ===========  ===========

The magnitude of ``y`` stays below 23,200, so no later stage can overflow.

FFT
---

Each trial's 128 outputs are transformed in place by a radix-2
decimation-in-frequency FFT of seven stages. In stage s = 0..6 the span is
``h = 64 >> s`` and butterfly j = 0..63 takes points ``p = (j / h) * 2h + (j % h)``
and ``q = p + h`` with twiddle ``W[(j % h) << s]``:

* ``a' = (a + b + 1) >>> 1`` per component (halving, round half up);
* ``d = a - b`` (17 bits per component), ``b' = (d * W + 2^9) >>> 10``, the
  complex product ``(dr*wr - di*wi, dr*wi + di*wr)``, per component.

Twiddles, 10-bit signed, m = 0..63: ``wr[m] = round(511*cos(2*pi*m/128))``,
``wi[m] = -round(511*sin(2*pi*m/128))``, round half away from zero. After the
last stage the value at position *p* is bin ``bitrev7(p)``.

Peak
----

For every trial *t* and bin *m* the magnitude is ``|re| + |im|``. The peak is
the largest magnitude; on equal magnitudes the smaller key ``t*128 + m`` wins.
It gives the coarse slope ``K_c = K[t*]`` and the signed bin ``m_s = m*`` if
m* < 64, else m* - 128.

Window
------

The fit window has N = 32 samples if L >= 32, 24 if L >= 24, 16 if L >= 16,
else 8 (L >= 8 for every job), so short single bursts are still removed
(second review case 2; N chosen by the model study, Block plan, Newton window). The
coarse start is ``t0 = start + ctr - m_s * 2^12 / K_c``; in integers::

    q = sign(m_s*K_c) * ((2*|m_s|*4096 + |K_c|) div (2*|K_c|)),  0 if K_c = 0,

clipped to -1024..1024, and the window centre::

    t_c = min(max(start + ctr - q, start + N/2), end - N/2 + 1)

so that the window ``[t_c - N/2, t_c + N/2 - 1]`` lies inside the merged burst
(second review case 3). Inside the window the time variable is the odd integer
``u = 2*(n - t_c) + 1``, from -N+1 to N-1.

Phase model
-----------

The interferer's phase is modelled in units of 2\ :sup:`-32` turn, modulo
2\ :sup:`32`, as ``phi(u) = c0 + c1*u + c2*u^2``. The initial values follow from
the coarse estimate (with ``t0`` unrounded, so no division is needed):

* ``c2 = K_c * 2^10``;
* ``c1 = K_c * 2^11 * (2*(t_c - start - ctr) - 1) + m_s * 2^24``;
* ``c0 = theta[t_c] * 2^16 - c1 - c2`` (so the residual at u = 1 is zero);

all mod 2\ :sup:`32`.

Phase extraction
----------------

For the N window samples the CORDIC, in vectoring mode, gives
``theta[n]`` = the angle of ``x[n]`` in units of 2\ :sup:`-16` turn.

Newton iterations
-----------------

Three Gauss-Newton iterations, each over the window:

* ``r[n] = signed16( ((theta[n]*2^16 - phi(u) + 2^15) mod 2^32) >> 16 )``;
* ``S0 = sum r``, ``S1 = sum u*r``, ``S2 = sum u^2*r`` (signed, exact);
* ``dc0 = (G00*S0 + G02*S2 + 2^(Q0-1)) >>> Q0``,
  ``dc1 = (G11*S1 + 2^(Q1-1)) >>> Q1``,
  ``dc2 = (G20*S0 + G22*S2 + 2^(Q2-1)) >>> Q2``;
* ``c_i += dc_i`` mod 2\ :sup:`32`.

The constants are the inverse normal matrix of the basis (1, u, u\ :sup:`2`)
over the window, scaled by 2\ :sup:`16+Q`, and rounded. With ``A = sum u^2``,
``B = sum u^4`` and ``D = N*B - A^2``: ``G00 = B/D``, ``G02 = G20 = -A/D``,
``G11 = 1/A``, ``G22 = N/D``. Each constant is rounded half away from zero,
and the Q of each row is the largest for which every constant of the row is at
most 2\ :sup:`17` - 1 in magnitude (18 bits, two's complement):

===  ======  ======  =======  ========  =====  ==  ==  ==
N    G00     G02     G11      G20       G22    Q0  Q1  Q2
===  ======  ======  =======  ========  =====  ==  ==  ==
8    75,776  -2,048  99,864   -65,536   3,121  2   8   7
16   74,216  -488    98,690   -124,830  1,469  3   11  11
24   98,590  -286    116,711  -73,327   383    4   13  12
32   73,848  -120    98,400   -123,362  362    4   14  14
===  ======  ======  =======  ========  =====  ==  ==  ==

``rim_pkg`` holds them as ``NEWTON_*``, indexed by the window code (0: N = 8,
1: 16, 2: 32, 3: 24).

Synthesis and fit
-----------------

For n = start .. end the NCO gives ``phi(u)`` and the CORDIC, in rotation
mode, gives ``s[n]`` for the phase ``(phi(u) + 2^15) >> 16`` (16 bits, modulo).

The fit window is the largest power of two F = 2\ :sup:`f` <= L (f <= 7),
centred: ``[fs, fs + F - 1]`` with ``fs = start + ((L - F) >> 1)``. For each
channel:

* ``acc_c = sum x_c[n] * conj(s[n])`` over the fit window, exact;
* ``a_c = (acc_c + 2^(f+13)) >>> (f+14)`` per component (the amplitude in units
  of 2\ :sup:`-14`; 17 bits, since every CORDIC output is at most 16,387 in
  magnitude and so every amplitude component is at most 46,344).

Subtraction
-----------

For n = start .. end and every channel:

* ``e = (a_c * s[n] + 2^13) >>> 14`` per component of the complex product;
* residual ``sat16(x_c[n] - e)`` per component, written back in place.

Samples outside [start, end] leave as received (or as zero, where blanked).

CORDIC
------

Internal X and Y are 20-bit signed, Z is 20-bit in units of 2\ :sup:`-20` turn
(mod 2\ :sup:`20`). ``T[i] = round(atan(2^-i) / (2*pi) * 2^20)`` for
i = 0..15. Sixteen iterations i = 0..15::

    X' = X - d*(Y >>> i),  Y' = Y + d*(X >>> i),  Z' = Z - d*T[i]

* Vectoring, input (x, y): ``X = 4x``, ``Y = 4y``, ``Z = 0``; if x < 0 then
  ``X = -4x``, ``Y = -4y``, ``Z = 2^19``. ``d = +1`` if Y < 0, else -1. Output
  ``theta = ((Z + 8) >> 4) mod 2^16``.
* Rotation, input phase p (16 bits): ``qd = p >> 14``,
  ``Z = ((p & 16383) - 8192) * 16``, and (X, Y) = (C, C), (-C, C), (-C, -C),
  (C, -C) for qd = 0, 1, 2, 3 with ``C = 28141``. ``d = +1`` if Z >= 0, else
  -1. Output ``s = ((X + 2) >>> 2, (Y + 2) >>> 2)``, saturated to 16 bits.

The CORDIC is pipelined, one operation per cycle.

Blanking and saturation
-----------------------

Blanked samples leave as zero in all four channels. Residuals saturate to
-32768..32767 per component.

Engine schedule
===============

=================  ===========================================  ==================
Phase              Work                                         Cycles (4 lanes)
=================  ===========================================  ==================
dechirp            L raw reads, 128 x 8 products, bank writes   256 + 10
FFT                8 x 128 points, 7 stages, 2 butterflies      7 x 256 + 10
peak, window       comparison tree, one division                ~30
phase extraction   N raw reads, CORDIC vectoring                N + 25
Newton x 3         N bank reads each, 5 products                3 x (N + 15)
synthesis          L phases, CORDIC rotation, bank writes       L + 25
fit                F x 4 channel products                       4F + 10
subtraction        L x 4 products, 2L raw writes                4L + 15
total (L = 128)                                                 about 3,400
=================  ===========================================  ==================

With two lanes the dechirp takes 512 and the FFT 7 x 512 cycles.

FFT bank mapping
----------------

Trial *t*, point *n* lives in bank ``2*t[1] + (parity(n) ^ t[0])`` at address
``{t[2], t[0], n[6:1]}``. The four trials written in one dechirp cycle
(t = 4c .. 4c+3 with four lanes, 2c .. 2c+1 with two) fall in distinct banks,
the two points of a butterfly differ in parity and so in bank, and at four lanes
butterfly 0 works on trials {0, 1, 4, 5} (banks 0 and 1) while butterfly 1
works on {2, 3, 6, 7} (banks 2 and 3). Each stage interleaves the trials of a
butterfly, so the stage turnaround adds no stall. Bank read to bank write is at
most 8 cycles (assertion in ``rim_fft``).

Register ring
=============

The ring carries frames of four bytes on four consecutive ``ring_in_vld``
cycles: node ID, ``{rw, addr[6:0]}``, data[7:0], data[15:8]. A cycle with
``ring_in_vld`` low restarts frame alignment. Every byte is forwarded to
``ring_out_*`` one ``ring_clk`` cycle later. A frame whose node ID equals
``RING_NODE_ID`` (0x52) is executed: a write (rw = 1) sets the addressed
register; a read (rw = 0) replaces the two data bytes with the register's value.
Other frames pass unchanged. Writes to read-only or unknown addresses are
ignored; reads of unknown addresses return 0.

=======  ===============  ====  =======  ===============================================
Address  Name             Acc   Reset    Function
=======  ===============  ====  =======  ===============================================
0x00     ``ID``           RO    0x5249   block identifier
0x01     ``APPLY``        WO    -        write 1: commit the staging registers
0x02     ``THR``          RW    0x2840   [7:0] THR_ON, [15:8] THR_OFF (1/16 units)
0x03     ``FLOOR_MIN``    RW    0x0040   minimum floor, 16 bits
0x04     ``FLOOR_SHIFT``  RW    0x0004   [2:0] floor time constant (1..7)
0x08-0F  ``SLOPE0-7``     RW    grid     trial slope codes K[0..7], signed
0x10-13  ``BURSTS0-3``    RO    0        on events per channel
0x14     ``REMOVED``      RO    0        candidates removed
0x15     ``BLANK_LATER``  RO    0        later merged bursts blanked
0x16     ``BLANK_LONG``   RO    0        candidates longer than 128
0x17     ``BLANK_SHORT``  RO    0        candidates shorter than 8
0x18     ``OVERRUN``      RO    0        candidates not accepted in time
0x19     ``CLOSED_END``   RO    0        merged bursts closed by the chirp end
0x1A     ``OFF_STROBE``   RO    0        off-strobe samples
0x1B     ``FRAME_SHORT``  RO    0        short chirps
0x1C     ``FRAME_EARLY``  RO    0        early chirps dropped
0x1D     ``ENG_LAST``     RO    0        core cycles of the last job, from the edge
                                         at which the engine takes it from the job
                                         slot to the edge at which the engine is
                                         idle again, once both raw ports have been
                                         idle for two cycles after its last
                                         residual write
0x1E     ``ENG_MAX``      RO    0        largest ``ENG_LAST`` of any job
0x1F     ``CHIRPS``       RO    0        accepted chirps
=======  ===============  ====  =======  ===============================================

Staging registers read back their staged value. Counters saturate at 0xFFFF
and are cleared by reset. The reset slope grid is 4096, 5793, 8192, 11585,
-4096, -5793, -8192, -11585.

Status values are copied from the core in one handshake every 1,024 core
cycles, so a read returns a consistent set that is at most about 10 us old.
Two ring writes that meet on one register: the later one wins. A commit and a
chirp start that meet in one core cycle: the commit takes effect at the next
chirp.

Reset
=====

``rst_n`` is asserted asynchronously and released through a two-flop
synchroniser in each domain (bypassed in ``test_mode``). If ``rst_n`` rises
between rising edges e0 and e1 of a clock, that domain's registers leave reset
after edge e2: a sample presented at edge e3 of ``clk`` is the first that can be
accepted, and a ring byte at edge e3 of ``ring_clk`` the first that is taken. Its minimum low time is
three ``ring_clk`` periods (120 ns), which covers both synchronisers and the
handshake toggles. Reset clears every register: framing restarts, chirps in
flight are lost, and the residual bus is silent until a new chirp is two
intervals old. The raw and bank macros keep their contents but are never read
before they are written again. While the core is in reset ``smp_vld`` is
ignored; while the ring domain is in reset ``ring_in_vld`` is ignored and
``ring_out_vld`` is low. The two domains may leave reset in either order, one
or two cycles apart; a handshake toggle that arrives at a domain still in reset
is seen after it leaves reset.

Test
====

Every flip-flop is a scan flip-flop in one of eight chains: chains 0-6 on
``clk``, chain 7 on ``ring_clk``. Clock gates are ``sg13g2_slgcp_1`` cells
behind ``rim_cg``, with their test enable on ``scan_en``. In ``test_mode`` the
reset synchronisers pass ``rst_n`` straight through. Macros are not in the
chains.
