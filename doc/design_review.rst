=============
Design review
=============

The plan was reviewed against the Statement of Work before implementation, and
again in a second round that worked concrete cases through it. Each finding
below was fixed in the plan or the specification; the last column names the
test or run that shows it and its state at the commit of this file. DR numbers
are those of the first review; R2 numbers are the cases of the second.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Shown by (state)
   * - DR-1
     - Input gaps 6-6-6-5 instead of 5-6-6-6 make samples 1-3 of every four
       leave 7,359 cycles after arrival.
     - high
     - Rotation measured per chirp from samples 1-3; the output strobe is
       regenerated from S_N and the rotation (specification, Strobe and
       rotation).
     - bench ``rotations``: latency exactly 7,360 on every sample (passes)
   * - DR-2
     - Two FFT lanes need about 5,400 cycles; blanking every burst violates
       "one burst every second chirp".
     - high
     - The engine takes a chirp when its candidate closes and meets a
       per-job deadline, the drain read of its first sample (specification,
       Engine jobs and the deadline).
     - ``make lanes2``: two-lane RTL against the two-lane model, 5 of 10
       chirps removed, 5 overruns (passes); bench ``workload``
       engine_cycles 3,418 at four lanes (passes)
   * - DR-3
     - Fill write and drain read collide on a single-port raw macro for some
       chirp spacing.
     - high
     - Fixed-priority arbiter per macro, eight-entry fill buffer
       (specification, Raw buffers).
     - bench ``spacing`` (3,680 to 3,686 cycles) and the one-access-per-cycle
       assertion in ``rim_rawport`` (passes)
   * - DR-4
     - A grid rewritten during chirp N changes chirp N's estimate; a 16-bit
       field written as two bytes tears.
     - high
     - Staging registers and one commit handshake; active set copied at
       sample 0; grid copied into the job at candidate close.
     - bench ``config``: grid rewritten mid-chirp and at boundaries, every
       slope bit both ways (passes)
   * - DR-5
     - A gain step or a low initial floor holds a detector in a burst for
       ever; a burst open at sample 511 spans two chirps.
     - high
     - Detector returns to idle at sample 0; floor reloaded only after a
       whole-chirp burst; floor resets high; a burst open at the chirp end
       closes there and is processed normally.
     - bench ``detector`` (passes)
   * - DR-6
     - A fixed fit window longer than the burst fits noise; a variable window
       makes the normal matrix vary.
     - medium
     - Fixed windows of 8, 16 or 32 samples chosen by burst length, each with
       its constant inverse matrix, clamped inside the burst.
     - Block plan, Newton window (model/study.py); bench ``lengths`` (passes)
   * - DR-7
     - ``set_max_delay -datapath_only`` stops OpenSTA, leaving crossings
       unbounded.
     - medium
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``
       on the same paths.
     - ``signoff run --early`` in both modes, in CI; the whole sign-off run
       of run P5 (routed, extracted): constrained 19 of 19 and exceptions 3
       of 3 pass in both modes, every crossing bounded (passes)
   * - DR-8
     - Hold repaired only at the fast corner leaves about -0.13 ns at the slow
       corner on some 800 macro input pins.
     - high
     - Hold repaired at both corners with margin on macro inputs.
     - whole sign-off run of run P5 (routed, extracted at slow, typical and
       fast): hold met at slow and typical in both modes, and at every SRAM
       input pin at all corners; 8 endpoints at fast missed by up to 22 ps,
       all scan-data hops (Q to SCD) between neighbouring flops, none at a
       macro; 3,128 hold buffers from the tree stage. After the ECO stage's
       66 hold buffers on sign-off's parasitics, run P5e meets hold in both
       modes at slow, typical and fast (passes)
   * - R2-1
     - A forced close at 129 samples lets the rest of a long burst through and
       reloads the floor at burst level.
     - high
     - No forced close: a long candidate stays open to its natural end and is
       blanked whole; the floor is frozen in bursts and reloaded only after a
       whole-chirp burst.
     - bench ``detector`` and ``lengths`` (passes)
   * - R2-2
     - A single 20-sample burst, or one open at sample 511, is blanked instead
       of removed.
     - high
     - Windows of 8 and 16 samples for short bursts; a burst open at the chirp
       end is processed. Bursts under 8 samples are still blanked.
     - bench ``lengths`` and ``detector`` (passes)
   * - R2-3
     - A window centred on an early t0 reaches before sample 0, and a wrapped
       address reads the end of the chirp.
     - high
     - Window clamped inside the merged burst; phase model about the window's
       own centre.
     - bench ``multi`` (t0 near sample 6) (passes)
   * - R2-4
     - Per-channel lengths pass the 128-sample check while the merged segment
       is longer; the engine's start is ambiguous.
     - high
     - The four detectors are merged into one burst; the limit and the start
       of the engine apply to the merged burst.
     - bench ``multi`` (channel 0 100-220, channel 3 110-235) (passes)
   * - R2-5
     - At two lanes a waiting chirp runs with the next chirp's grid.
     - medium
     - The grid is copied into the job at candidate close, before the next
       sample 0.
     - bench ``config``; ``make lanes2`` (passes)
   * - P-1
     - Subtracting the synthesised chirp over the whole merged burst adds
       error in the 12 detector-lag samples: at most 5 dB suppression.
     - high
     - Estimate and subtract over the interfered range [istart, iend]; the
       lag margins pass as received.
     - Block plan, Newton window (model/study.py), before and after tables (passes: 8 to 16 dB
       median)
   * - P-2
     - Dechirp referred to the segment start puts a matching trial's tone
       near the Nyquist bin, so the coarse start wraps.
     - high
     - Trial phase referred to the segment centre.
     - model tests of the peak at bin 0 for all grid slopes (passes)
   * - P-3
     - A burst present when detection starts at sample 7 left samples 0 to 4
       with their interference.
     - medium
     - istart = start when the burst is detected at sample 7.
     - bench ``multi`` and ``detector`` chirp 4 (passes)
   * - P-4
     - Registers behind a closed clock gate never see reset when the
       synchronised reset starts low: they keep a random start state.
     - high
     - Clock gates open while their domain is in reset.
     - every bench run from the random start state (passes)
   * - P-5
     - Four dechirp lanes at 16-bit products took 28,600 cells, most of the
       block's plan.
     - medium
     - 12-bit dechirp inputs and phasors (no loss in the study), shared
       detector products, three-product complex multiplies, Booth mapping.
     - trial synthesis 116,770 to 92,176 cells (run P2); still 2.8 times
       the plan (open)
   * - P-6
     - A fill-buffer entry is reused eight samples later but a sample's class
       is final only after seven more: a faster stream overwrites it.
     - medium
     - The legal stream is the strobe of one rotation (specification, Strobe
       and rotation); a one-word skid covers one cycle off strobe.
     - stream unit bench at a four-cycle gap (passes)
   * - P-7
     - The floor follows a slowly rising average, so a burst below about 16
       times the noise magnitude is not detected with the reset thresholds.
     - medium
     - None in the design; THR_ON and FLOOR_SHIFT are programmable.
     - Block plan, Newton window (model/study.py), detection table (open, listed)
   * - P-8
     - Interferer slopes midway between points of the reset grid start
       Newton more than half a turn off for bursts of 64 samples and more.
     - medium
     - None in the design; a denser grid can be programmed.
     - Block plan, Newton window (model/study.py), slope table (open, listed)

Clock structure review
======================

The clock structure of release 1.1 (block plan, Clocks) was reviewed before
the first routed run by working concrete cases through the plan and the
scripts at the limits, with the trial figures of the clock-tree stage on
release 1.0's placement (run record T1 to T13). C numbers are that review's.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Shown by (state)
   * - C-1
     - A clock gate moves no higher than its tap, whose output arrives about
       0.35 to 0.67 ns before the tap's registers, while a gate and its own
       tree take 0.54 to 1.12 ns. Such a gate's registers stay up to 0.56 ns
       late, and the script does not say so.
     - high
     - A gate that misses its target below the tap is printed and moves to
       a feed beside the tap, driven one trunk level higher and padded to the
       target (``flow/clock_gates.tcl``, deep gates). A tap whose gated
       registers still lag its ungated ones by a pad delay or more gets pads
       in front of its ungated tree roots (``flow/clock_balance.tcl``).
     - trial T10: gated and ungated means of each tap within 0.16 ns; run
       D2 spread 0.484 ns against D1's 0.745 ns (improved, aim of 0.40 ns
       open)
   * - C-2
     - The plan's 2.4 ns mean does not follow from its own figures: pads only
       add delay, so the mean sits at the latest tap's, and the trunk had 10
       stages, not 12.
     - medium
     - The plan derives the mean from the latest tap, with the stage count
       of the built trunk (repeaters at 1,200 um at most).
     - Block plan, Clocks; run D2 mean 2.436 ns (aim of 2.4 ns open)
   * - C-3
     - The port registers at the bus gaps must lie within 3% of the period
       (0.261 ns) of the mean. Tap depths and pads put them up to 0.85 ns
       away in an early trial, and a third of the west and east gaps lies in
       columns 2 and 5, not only in 1 and 6.
     - high
     - Taps and gated branches are balanced to a pad delay (0.125 ns), and
       the port registers are measured against 3% of the period, not 500 ps.
     - ``make measure``: run D2 within 0.220 ns, none beyond 3% (passes);
       D1 had two at 0.270 ns
   * - C-4
     - ``post_cts.tcl`` read the SDC before the clock edits, so the port
       budgets' reference register was chosen on the unedited tree, up to
       0.25 ns off the edited mean (0.5 to 0.9 ns if gated).
     - high
     - The tree is edited with the SDC read up to its port budgets, and the
       whole SDC is read after the edits (``flow/post_cts.tcl``).
     - run D2: sign-off's clocks and slack checks pass (passes)
   * - C-5
     - Scan order by clock leaf does not know taps: a hop across a tap seam
       or between a gated and an ungated branch sees up to 0.3 ns of skew,
       about one delay cell a hop at fast in shift.
     - medium
     - None beyond the leaf order; the residual is counted.
     - ``make hold-cells``: 287 on scan data pins in run D2, against
       1,468 in release 1.0 (open, counted)
   * - C-6
     - ``sram_clock.tcl`` had no ceiling and ran after the tap balance, so an
       SRAM clock pin could land above its tap, on a net whose pads were
       already sized.
     - low
     - SRAM pins move no higher than their tap, before the balance.
     - ``make measure``: SRAM clocks 0.36 to 0.67 ns ahead in run D2
       (passes)
   * - C-7
     - Paths between taps part at the root or at a quarter node. At a 2.4 ns
       mean the uncommon clock path costs about 0.10 ns of setup with the 5%
       derates, against 0.15 ns in release 1.0; the seam between the two tap
       rows costs about 0.08 ns on north to south paths.
     - low
     - None; one row of 16 taps would remove the row seam (not tried).
     - not checked on the routed layout (open)
   * - C-8
     - The plan routed clock nets on Metal4 and Metal5 for a quarter of
       Metal2's resistance, but the kit's technology LEF gives Metal2 to
       Metal5 the same sheet resistance (0.103 ohm/sq). The SRAM clock pins
       are Metal2 squares under the macros' Metal3 and Metal4 obstructions.
     - low
     - The layer restriction is dropped. The tree is built and timed with
       the platform's Metal4 and Metal5 wire values, which sit near the
       extraction of release 1.0's long clock nets (0.07 ns on a 1.13 mm root
       net against 0.4 ns with the stock clock value).
     - runs D1 and D2: router 0 violations, sign-off drc 0 markers
       (passes)
   * - C-9
     - The flow's 0.40 ns extra hold margin on SRAM inputs applies at both
       corners, so the fast corner binds in the flow and over-repairs about
       770 SRAM inputs.
     - medium
     - 0.20 ns, from the extracted hold slack of release 1.0's SRAM inputs
       (+0.39 ns at fast, +0.94 ns at slow with 0.40).
     - run D2: 643 delay cells on SRAM inputs against 950, SRAM input hold
       slack +0.11 ns at fast and +0.41 ns at slow (passes)
