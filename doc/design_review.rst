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
     - bench ``rotations``: latency exactly 7,360 on every sample (open)
   * - DR-2
     - Two FFT lanes need about 5,400 cycles; blanking every burst violates
       "one burst every second chirp".
     - high
     - The engine takes a chirp when its candidate closes and meets a
       per-job deadline, the drain read of its first sample (specification,
       Engine jobs and the deadline).
     - model run and RTL test at two lanes (open); bench ``workload``
       engine_cycles at four lanes (open)
   * - DR-3
     - Fill write and drain read collide on a single-port raw macro for some
       chirp spacing.
     - high
     - Fixed-priority arbiter per macro, eight-entry fill buffer
       (specification, Raw buffers).
     - bench ``spacing`` (3,680 to 3,686 cycles) and the one-access-per-cycle
       assertion in ``rim_rawport`` (open)
   * - DR-4
     - A grid rewritten during chirp N changes chirp N's estimate; a 16-bit
       field written as two bytes tears.
     - high
     - Staging registers and one commit handshake; active set copied at
       sample 0; grid copied into the job at candidate close.
     - bench ``config`` (open)
   * - DR-5
     - A gain step or a low initial floor holds a detector in a burst for
       ever; a burst open at sample 511 spans two chirps.
     - high
     - Detector returns to idle at sample 0; floor reloaded only after a
       whole-chirp burst; floor resets high; a burst open at the chirp end
       closes there and is processed normally.
     - bench ``detector`` (open)
   * - DR-6
     - A fixed fit window longer than the burst fits noise; a variable window
       makes the normal matrix vary.
     - medium
     - Fixed windows of 8, 16 or 32 samples chosen by burst length, each with
       its constant inverse matrix, clamped inside the burst.
     - model study (open); bench ``lengths`` (open)
   * - DR-7
     - ``set_max_delay -datapath_only`` stops OpenSTA, leaving crossings
       unbounded.
     - medium
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``
       on the same paths.
     - ``signoff run --early`` in both modes (open)
   * - DR-8
     - Hold repaired only at the fast corner leaves about -0.13 ns at the slow
       corner on some 800 macro input pins.
     - high
     - Hold repaired at both corners with margin on macro inputs.
     - first routed run: hold slack at slow and fast, hold buffer count
       (open)
   * - R2-1
     - A forced close at 129 samples lets the rest of a long burst through and
       reloads the floor at burst level.
     - high
     - No forced close: a long candidate stays open to its natural end and is
       blanked whole; the floor is frozen in bursts and reloaded only after a
       whole-chirp burst.
     - bench ``detector`` and ``lengths`` (open)
   * - R2-2
     - A single 20-sample burst, or one open at sample 511, is blanked instead
       of removed.
     - high
     - Windows of 8 and 16 samples for short bursts; a burst open at the chirp
       end is processed. Bursts under 8 samples are still blanked.
     - bench ``lengths`` and ``detector`` (open)
   * - R2-3
     - A window centred on an early t0 reaches before sample 0, and a wrapped
       address reads the end of the chirp.
     - high
     - Window clamped inside the merged burst; phase model about the window's
       own centre.
     - bench ``multi`` (t0 near sample 6) (open)
   * - R2-4
     - Per-channel lengths pass the 128-sample check while the merged segment
       is longer; the engine's start is ambiguous.
     - high
     - The four detectors are merged into one burst; the limit and the start
       of the engine apply to the merged burst.
     - bench ``multi`` (channel 0 100-220, channel 3 110-235) (open)
   * - R2-5
     - At two lanes a waiting chirp runs with the next chirp's grid.
     - medium
     - The grid is copied into the job at candidate close, before the next
       sample 0.
     - bench ``config``; two-lane test (open)
