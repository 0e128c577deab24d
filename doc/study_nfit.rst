===================
Newton window study
===================

This note measures how well the specified estimator removes one interferer,
as a function of the interfered length Li and the Newton window N, and with
interferer slopes on and between the points of the reset slope grid, and
what the 12-bit dechirp costs against the 16-bit one of the earlier
revisions (specification, Merged bursts, Outcome of the candidate, Dechirp,
Window; design review DR-6). Every figure comes from one of two runs of the
bit-exact reference model:

=====================================  =============  ===============================
Command                                Cases          Rules
=====================================  =============  ===============================
``python3 model/study.py``             2,640 + 1,008  specification as it stands, and
                                                      the 16-bit dechirp (model-only)
``python3 model/study.py --before``    1,704          first revision (Before)
=====================================  =============  ===============================

The 1,008 quarter-point cases of the first run enter only its slope-class
and dechirp-format tables. The first run takes about 44 s on two cores, the
second about 10 s. ``python3 model/study.py --quick`` runs a subset of the
first in about 9 s.

The rules compared:

===============  ====================  ==============  =============  ===============================
Revision         Job range             Dechirp origin  Dechirp width  Window N
===============  ====================  ==============  =============  ===============================
first (Before)   ``[start, end]``      segment start   16 bits        32, 16, 8 from L = 32, 16, 8
second           ``[istart, iend]``    segment centre  16 bits        32, 24, 16, 8 from Li = 40, 24, 16
third            as current            segment centre  16 bits        32, 24, 16, 8 from Li = 32, 24, 16
current          ``[istart, iend]``,   segment centre  12 bits        32, 24, 16, 8 from Li = 32, 24, 16
                 istart = start if
                 n_a = 7
===============  ====================  ==============  =============  ===============================

Dechirp width 16 bits: ``u = x``, ``Q[j] = round(16384*sin(2*pi*j/256))``,
products ``>>> 15``. 12 bits: ``u = x >>> 4``,
``Q[j] = round(2047*sin(2*pi*j/256))``, products ``>>> 8`` (specification,
Dechirp). The second revision's rule is the N = 24 column of the Li 32-39
row below; it differs from the current one nowhere else in this case set.
The third revision differs from the current one only in the dechirp width
and is the 16-bit column of the dechirp-width table (Results).

Method
======

Each case is one 512-sample chirp on four channels:

* targets: three tones (amplitudes 600, 250 and 120, a different phase per
  channel) plus white noise of 40 LSB rms per component;
* one interferer ``exp(j*pi*k*(n - t0)^2)`` present on ℓ consecutive samples
  centred on sample 250, ℓ = 2 to 127;
* slope code K on the reset grid (±4096, ±5793, ±8192, ±11585), at the
  geometric midpoints between grid points (±4870, ±6889, ±9742, ``|dK|`` about
  0.19 K) or below the grid (±3000), and in a separate set at the quarter
  points (±4467, ±5312, ±6317, ``|dK|`` about 0.09 K); limited to ``|k|*ℓ <= 1``
  turn per sample so that the interferer sweeps at most once through the band;
* t0 at the burst centre or a quarter of the burst to either side;
* amplitude 8000 or 16000 on the strongest channel, channel gains 1, 0.8, 0.6
  and 0.45 with random phases, two noise seeds.

The detectors run with the reset configuration and give the candidate's
``[start, end]``, ``[istart, iend]`` and reference channel. A candidate with
8 <= Li <= 128 runs the engine bit for bit over ``[istart, iend]`` with N
from the rule (N = 32 if Li >= 32, 24 if Li >= 24, 16 if Li >= 16, else 8) or
forced to 8, 16, 24, 32 or 48. N = 48 uses constants from the same formula as
``NEWTON_G`` and is model-only. A forced window longer than Li is not run, so
the N = 48 cells of Li 40-63 hold only the cases with Li >= 48.

The "before" column runs the same case under the first revision: job,
window and subtraction over ``[start, end]``, 16-bit dechirp with its phase
referred to the segment start, N = 32 if L >= 32, 16 if L >= 16, else 8
(cases with 8 <= L <= 128 only).

Every engine job is also run with the 16-bit dechirp and the N rule
(model-only). Only the coarse estimate, the peak trial and bin, passes from
the dechirp to the rest of the job, so the two jobs are identical unless the
peak moves.

Suppression is ``10*log10(P_before / P_after)``, where P_before is the power
of the input minus the interference-free input and P_after the power of the
output minus the interference-free input, summed over the four channels and
over ``[start, end]``. Tables give the median and the 10th percentile (worst
decile) of each cell, in dB.

Detection
=========

Run ``python3 model/study.py``: all 1,320 bursts of amplitude 16000 and 1,233
of 1,320 of amplitude 8000 were detected. For the candidate, ``start`` is
always ``n_a - 7``, so ``istart = start + 5``; whenever ``n_b - n_a >= 5``,
``iend = end - 7`` and L = Li + 12. ``istart`` lies from two samples before
to two after the first interferer sample (822, 549, 1,031, 146 and 5 cases
for -2 to +2). Every interferer is centred on sample 250, so no candidate has
``n_a = 7`` and the rule ``istart = start`` for a burst present when detection
begins does not enter these figures (it is checked by the bench vectors
``multi``, chirp 4, and ``detector``, chirp 4, and by the unit test
``test_burst_present_at_detection_start_is_removed_from_sample_0`` of
``python3 -m pytest -q tests/model``).

=============  =======  ========  =============  =======  ========
Interferer ℓ   L        Li        Interferer ℓ   L        Li
=============  =======  ========  =============  =======  ========
2, 4, 6        13-20    1-8       32, 38, 44     41-58    29-46
8, 12          17-26    5-14      56, 72         65-86    53-74
16, 20         24-34    12-22     88, 104        97-118   85-106
26             36-40    24-28     120, 127       128-141  116-129
=============  =======  ========  =============  =======  ========

Of the detected candidates 530 have Li < 8 and are blanked, 11 have
Li > 128 and are blanked, and 2,012 run the engine.

Before
======

Run ``python3 model/study.py --before`` (the case set and rules of the
first revision; it reproduces that revision's study figures exactly):

=======  =====  =============  ================
L        cases  [start, end]   interferer only
=======  =====  =============  ================
8-15     132      0/  0          4/  2
16-23    448      2/  1          5/  1
24-31    229      1/  1          9/  3
32-47    255      4/  3          8/  5
48-79    336      4/  0          8/  1
80-128   216      0/  0          1/  0
=======  =====  =============  ================

Two rules dominated: the synthesised chirp was subtracted over the 12 margin
samples of ``[start, end]`` that carry no interference, which caps the
suppression near ``10*log10(ℓ/14)``, and the dechirp phase referred to the
segment start put the tone of a long burst past the Nyquist bin, so the
coarse t0 landed at the wrong end. These findings led to the interfered
range ``[istart, iend]``, the dechirp referred to the segment centre and the
N = 24 window (specification, Merged bursts, Dechirp, Window).

Results
=======

Run ``python3 model/study.py``, all slopes (on the grid, midpoints, ±3000):

=======  =====  =======  =======  =======  =======  =======  =======  =======
Li       cases  before   N rule   N=8      N=16     N=24     N=32     N=48
=======  =====  =======  =======  =======  =======  =======  =======  =======
8-15     435      1/  1    8/  5    8/  5     -        -        -        -
16-23    292      2/  0   10/  6   10/  6   10/  6     -        -        -
24-31    285      4/  3   14/ 11    8/  2   13/  7   14/ 11     -        -
32-39    229      4/  2   15/ 11    7/  1   12/  5   15/  7   15/ 11     -
40-63    398      4/  0   13/  1    3/  0   12/  5   14/  2   13/  1   14/  0
64-95    216      1/  0   14/  0    1/  0    4/  1   13/  0   14/  0    9/  0
96-128   157      0/  0   10/  0    0/  0    1/  0    3/  0   10/  0    0/  0
=======  =====  =======  =======  =======  =======  =======  =======  =======

Run ``python3 model/study.py``, slopes on the grid only:

=======  =====  =======  =======  =======  =======  =======  =======  =======
Li       cases  before   N rule   N=8      N=16     N=24     N=32     N=48
=======  =====  =======  =======  =======  =======  =======  =======  =======
8-15     219      1/  1    8/  4    8/  4     -        -        -        -
16-23    145      2/  0   10/  7   10/  6   10/  7     -        -        -
24-31    144      4/  4   14/ 11    8/  2   13/  7   14/ 11     -        -
32-39    112      4/  3   15/ 11    7/  1   13/  7   15/  7   15/ 11     -
40-63    200      4/  1   14/  9    4/  1   12/  5   14/ 11   14/  9   17/ 13
64-95    96       7/  1   16/ 13    1/  0    4/  1   15/ 11   16/ 13   18/ 10
96-128   66       8/  0   16/ 10    0/  0    1/  0   11/  3   16/ 10   17/ 14
=======  =====  =======  =======  =======  =======  =======  =======  =======

Run ``python3 model/study.py``, N rule, by slope class:

==============  =====  ========  ========  ========  =========
slopes          cases  Li 8-23   Li 24-39  Li 40-63  Li 64-128
==============  =====  ========  ========  ========  =========
on the grid     982      9/  5    14/ 11    14/  9    16/ 11
quarter points  778      9/  5    14/ 11    16/  8    16/ 11
midpoints       1030     9/  5    14/ 11    13/  0     0/  0
==============  =====  ========  ========  ========  =========

Run ``python3 model/study.py``, dechirp width, N rule, all slopes including
the quarter points; "moved" counts the jobs whose peak (trial, bin) differs
between the two widths, and the last column gives the 12-bit minus 16-bit
suppression of those jobs:

=======  =====  =======  =======  =====  ==============================
Li       cases  12-bit   16-bit   moved  12 - 16 bit on moved jobs, dB
=======  =====  =======  =======  =====  ==============================
8-15     599      8/  4    8/  4  31     -0.9 to +2.9, median 0.0
16-23    403     10/  6   10/  6  5      -4.6 to 0.0, median 0.0
24-31    391     14/ 11   14/ 11  3      0.0 to 0.0, median 0.0
32-39    315     15/ 11   15/ 11  0      -
40-63    565     14/  2   14/  2  2      0.0 to +16.2, median +8.1
64-95    336     15/  0   15/  0  1      +0.2
96-128   181     11/  0   11/  0  1      0.0
8-128    2790    12/  4   12/  4  43     -4.6 to +16.2, median 0.0
=======  =====  =======  =======  =====  ==============================

Over the interferer samples alone the N rule gives 10/6, 13/8, 14/13, 16/13,
16/1, 15/0 and 10/0 dB for the seven Li bands (``python3 model/study.py``);
the difference from
``[start, end]`` is the subtraction error on samples of ``[istart, iend]``
just outside the interferer.

Findings
========

**Against the first revision.** The median suppression rises from 0 to
4 dB to 8 to 15 dB in every band; on grid slopes bursts of Li 64 to 128 gain
8 to 9 dB at the median and 10 to 12 dB in the worst decile.

**Window rule.** On the rule's bands:

* Li 8-15: only N = 8 fits, 8/5 dB (8/4 dB on grid slopes).
* Li 16-23: N = 16 equals N = 8 on all slopes (10/6 dB) and is 1 dB better
  in the worst decile on grid slopes (10/7 against 10/6 dB).
* Li 24-31: N = 24 is better than N = 16 by 1 dB median and 4 dB worst decile.
* Li 32-39: N = 32, which the rule now uses from Li = 32, gives 15/11 dB
  against 15/7 dB for N = 24 (the second revision's choice), on all slopes
  and on grid slopes alike. The window covers all but at most seven samples
  of the range, so almost nothing is extrapolated. This result set the
  current threshold (specification, Window).
* Li 40-63: N = 24 and N = 32 are within 1 to 2 dB of each other, which is
  within the spread of this case set; the rule's N = 32 is not contradicted.
* Li 64-128: N = 32 is needed (N = 24 loses 1 to 7 dB median, N = 16 9 to
  15 dB). The model-only N = 48 gains 1 to 2 dB median on grid slopes
  but loses 5 to 10 dB median on all slopes, so it brings nothing while the
  grid gap below remains.

**Dechirp width.** The 12-bit dechirp costs no suppression against the
16-bit one: the median and the worst decile are equal in every band, on
2,790 jobs. The peak moves in 43 jobs (1.5 %), 36 of them with Li < 24,
where two trials or two bins lie within a few LSB of each other. In 37 of
the 43 the suppression changes by less than 0.1 dB, because Newton
converges to the same phase model from a neighbouring bin; the 12-bit job
is better in three and worse in three. The extremes are single cases at
midpoint slopes, where the estimator is marginal with either width: -4.6 dB
(Li 18, K = 4870) and +16.2 dB (Li 55, K = -6889, where the 16-bit peak
fails). The shift ``x >>> 4`` adds a truncation error of about
``16/sqrt(12)`` = 4.6 LSB rms per component (input units) to an input that
already carries 40 LSB rms of noise, and the 12-bit phasor's rounding error
is at most half an LSB in 2047, about 2^-12 of full scale; neither shows
against the noise.

**Slope grid.** Slopes on the grid and at the quarter points behave alike.
At the midpoints (and ±3000) the estimator fails in the worst decile from
Li = 40 and at the median from Li = 64 (0/0 dB). The run's coarse-estimate
diagnosis names the cause: of the 211 midpoint cases with Li >= 64, 143 are
below 5 dB; every one of them starts Newton with an initial phase model more
than half a turn off inside the window, so the wrapped residual cannot
converge, and in 127 of them the peak bin lies more than three bins from the
dechirped tone's frequency at the segment centre. The slope error spreads
that tone over about ``|dK| * Li / 4096`` bins (20 at dK = 774, Li = 104).
On the grid no case with Li >= 64 is below 5 dB. The quarter-point row is
about the worst case of a grid twice as dense (ratio 2^(1/4)), which the
``SLOPE0-7`` registers allow over half the slope range.

Weaknesses
==========

* Interferer slopes near the midpoints of the reset grid are not removed for
  Li >= 64 and are unreliable for Li 40-63.
* Li 8-15 reaches only 8 dB median, 4 to 5 dB worst decile.
* Bursts with Li < 8 (ℓ up to 8) are blanked, not removed.
* When detection is late (istart after the first interferer sample, 151 of
  2,553 detected cases), those one or two samples leave with their
  interference.
* A burst present from sample 0 is detected at n = 7 at the earliest; with
  ``istart = start`` for ``n_a = 7`` its job runs from sample 0, but the
  suppression of such bursts is not measured by this study (see Detection).

Not covered: interferers weaker than amplitude 8000, for which the 12-bit
dechirp input leaves fewer bits above the noise; interferers with a tapered envelope, slopes steeper than the
grid, several interferers in one chirp, and the two-lane build (the estimator
is the same).
