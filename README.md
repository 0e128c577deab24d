# Potomac-RIM

Potomac-RIM is the interference mitigation engine of a four-receiver 77 GHz
automotive radar SoC, one hard block in IHP SG13G2 at 115 MHz. It takes the
four receive channels' samples from the decimation filters, finds the one
interference burst of each chirp, estimates the interfering chirp (dechirp
against eight trial slopes, FFT, peak, three Newton iterations on the
unwrapped phase), synthesises it, fits one complex amplitude per channel and
subtracts it. Further bursts are blanked. Every sample leaves exactly 7,360
cycles (two chirp intervals) after it arrived.

**Status: release 1.0, signed off at level `rim`.** Run P9, `make signoff`
from a clean checkout of `bd6fbba`, gave SIGNOFF PASS (30 checks) and passed
every check of the project's own, in 3 h 14 min (`runs/p9.rst`,
`runs/signoff_p9.txt`). It rebuilt run P8 exactly, so the release database is
P8's, whose release run (`--release`, at `bcb5ab7`) gave SIGNOFF PASS with 31
checks (`runs/signoff_release.txt`). Release 1.0 hands over the GDS, the
netlist, SPEF and SDC built by `make views`, and the LEF and Liberty in
`views/`. Later commits change tests, studies and records, not the design,
the flow's results or the views.

![Layout of run P8, 6_final.gds](doc/rim_layout.png)

Run P8's GDS, 4,672.32 x 1,179.36 um, eight SRAMs along the long edges
(`flow/layout_picture.py`, platform layer colours).

## Targets and results

Final run P8: `make signoff` from a clean checkout at `b41fa03` (RTL frozen at
`65d719c` plus the state-encoding attribute of `132cb67`; flow with the data-port
buffers at their pins), database `eco_antenna`. Its views were committed at
`bcb5ab7`, and the figures below come from the release run on that commit
(`runs/signoff_release.txt`). Run P9 rebuilt the same database from a clean
checkout of `bd6fbba`, and its sign-off run has the same figures
(`runs/signoff_p9.txt`).

| Target (Statement of Work) | Limit | Measured | Source |
|---|---|---|---|
| Bursts removed per chirp, sustained | 1 per chirp | 10 of 10 (bench `workload`); 200 of 200 (`make long`) | sign-off bench; `make long` |
| Engine cycles per chirp | <= 3,680 | 3,421 (bench), 3,422 (200 chirps) | same |
| Latency of every sample | exactly 7,360 cycles | min 7,360, max 7,360 | same |
| Outputs against the reference model | bit for bit | 12 of 12 bench runs | sign-off bench |
| Resets at the 120 ns minimum, across both handshakes and both release orders | model's outputs | pass (`reset_commit`, `reset_status`); bad inputs fail (`make resets-selftest`) | sign-off bench |
| Line and branch coverage | >= 90% | 98.8% lines, 98.2% branches | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 18 of 20; the 3 survivors killed or proved unobservable (`make survivors`) | sign-off mutants |
| Gate-level simulation, synthesised and final netlist | every run | 24 of 24 pass (12 runs on each netlist) | sign-off gatesim |
| Synthesised logic cells | <= 96,000 (1.5 x 64,000) | 85,940 | sign-off size |
| Die area (frozen outline) | <= 5,510,348 um2 | 5,510,347 um2 | sign-off goals |
| Core clock 115 MHz, slow corner, extracted | setup slack >= 0 | +0.167 ns (func); shift +3.525 ns | sign-off slack |
| Hold, every mode and corner | >= 0 | +0.073 ns (fast); +0.248 ns at slow | sign-off slack |
| Port budgets, port registers near the clock mean | 3.5 ns; 3% or 500 ps | met; port registers within 0.168 ns of the clock mean at slow | sign-off clocks; `make measure` |
| Static IR drop | <= 3% per rail | 0.089% (1.07 mV), supplies at the TopMetal1 pins | sign-off ir |
| Power, workload | report | 106.76 mW: internal 84.02, switching 22.71, leakage 0.03; clock 50.85, sequential 40.89, macros 7.66 | sign-off power |
| DRC main rules, LVS, antennas, routing | clean | DRC 0 markers, LVS pass (11 of 11), antennas pass, router 0 violations | sign-off drc, lvs, antenna, routing |

## Runs

| Run | Database | Result | Record |
|---|---|---|---|
| P5 | flow `891cdbc` | first pass to GDS; setup -0.097 ns, hold -0.022 ns, 21 SRAM output loads over 64 fF, rtl | `runs/p5.rst` |
| P5e | ECO on P5 | hold met; 205 shorts and 775 fill markers from ECO wires over kept fill | `runs/p5e.rst` |
| P6 | flow `001cf0e`, from synthesis, 1 h 48 min | DRC, LVS, routing, rtl pass; setup -0.056 ns, hold -0.050 ns, 11 SRAM input slews, 1 antenna net | `runs/p6.rst` |
| P6e, P6e2 | ECO on P6 with P6's sign-off parasitics | setup +0.259 ns, hold +0.076 ns, slews met; the antenna net left after three diode rounds | `runs/p6.rst` |
| P6f | antenna round on P6e2 (`make eco-antenna`) | SIGNOFF PASS, 30 checks; views check fails on the ring inputs | `runs/p6.rst` |
| P7 | `make signoff` from a clean checkout at `f21e8b1` | SIGNOFF PASS, 30 checks, the same database as P6f at every step; views check fails as on P6f; 4 h 31 min beside P8 | `runs/p7.rst` |
| P8 | `make signoff` from a clean checkout at `b41fa03`, port buffers at their pins | 3 h 24 min; every check passes but rebuilt (views stale by construction); with its views committed, `--release` SIGNOFF PASS, 31 checks | `runs/p8.rst` |
| P9 | `make signoff` from a clean checkout at `bd6fbba` (release 1.0) | 3 h 14 min; SIGNOFF PASS, 30 checks, every own check passes; P8 rebuilt exactly | `runs/p9.rst` |
| S1 | study on P8's tree: scan chains ordered by clock leaf | hold cells of the repair after the tree 3,135 to 2,278; scan wire -19% | `runs/s1.rst` |
| P10 | `make signoff` at `b16490b` (branch `next`) from P8's placement: clock port buffers, scan order by leaf | every check passes but rebuilt (release 1.0's views); clock pins 18 fF; 2,601 hold cells; setup +0.110 ns | `runs/p10.rst` |

`runs/runs.csv` has the figures of every stage of every run.

## Checks of the project's own

Each was run inside `make signoff` of run P9, on its final database, except
where the last column says otherwise. P8's run gave the same results.

| Check | Command | Result |
|---|---|---|
| Hand-off views against flat timing, tolerance 0.060 ns | `make views-check` | pass: largest difference 0.032 ns (`runs/views_check_p8.txt`, the same on P9) |
| Scan chain flush, 8 chains in shift mode | `make scan-flush` | pass: chains 0-6 of 1,886 flops, chain 7 of 630, 0 mismatches |
| Four-state reset check | `make xcheck` | pass: no X or Z over 29,247 core cycles (RTL) |
| Strict antenna deck (a diode counts only once joined) | `make antenna-strict` | pass: 0 markers |
| Layout measurements | `make measure` | clk insertion 2.997 ns mean, 0.680 ns spread at slow; SRAM clocks 0.24 to 0.44 ns ahead of the mean (`runs/measure_p8.txt`) |
| Floorplan, pins and scan on the placed database | `make floorplan-check` (CI) | 47 of 47, with `pins/buffers` (P6's placement fails it) |
| Mutant survivors | `make survivors` (CI) | fill_mask killed by the bench from concrete power-up values (test powerup) and by the four-state check; p1_clr and s_left proved unobservable by k-induction |
| Clock gating | `make clockgate` | 5,337 of 13,846 flops behind 80 gates (P5's synthesis; RTL unchanged since) |

Each check has been seen to fail on a bad input: `make views-check-selftest`,
`scan-flush-selftest`, `resets-selftest`, `survivors-selftest`,
`long-selftest`, the floorplan check on P6's placement, and the antenna deck
on P6's GDS (12 markers).

## Closed and open

Closed:
- Specification, microarchitecture, design review table with DR-1 to DR-8
  shown by bench runs or by the whole sign-off run.
- Reference model with 68 unit tests; twelve bench runs generated from it,
  including resets at the 120 ns minimum in every cycle of both ring
  handshakes and in both orders of release; 200 chirps in `make long`.
- RTL of every unit at full size, four FFT lanes; frozen, with one later
  attribute that the rtl check called for (`132cb67`).
- Closure: read-data registers at the SRAM pins, SRAM clocks 0.3 ns ahead of
  the register mean, sign-off margins in repair, ECO stage on sign-off's
  extraction, antenna round with gate upsizing, data-port buffers at their pins.
- `make signoff` from a clean checkout runs every step and check in one
  command and gives SIGNOFF PASS with every own check passing: 3 h 14 min for
  P9 at release 1.0. P7 rebuilt P6f and P9 rebuilt P8 exactly.
- Hand-off views (`make views`): LEF and Liberty at slow and fast committed in
  `views/` from P8 and held to the rebuilt ones by sign-off; hand-off SDC per
  mode and corner, netlist, SPEF and GDS are built. The views check passes.
- Metal fill and density are left to the SoC (`doc/integration.rst`).

Open:
- The kit's extra DRC rules are left out (`decks.extra_rules = false`): they
  did not finish on P5 in 3 h 15 min, and on P8's GDS they need more memory
  than this machine has beside a whole sign-off run (`runs/p9.rst`). Density
  rules are not run (no fill).
- Hold buffers: 3,774 delay cells in P8, 1,468 of them on scan data pins and
  950 on SRAM inputs (`make hold-cells`, `runs/hold_cells_p8.txt`). Run P10
  orders the chains by clock leaf after the tree (`flow/scan_order.tcl`,
  study S1) and has 2,601, 357 of them on scan data pins. Its flow is commit
  `b16490b` on branch `next`, kept off main until `make signoff` has been run
  on it from a clean checkout with its views committed.
- Cell count 2.7 times the Statement of Work's estimate of about 32,000
  (design review P-5): four FFT lanes are the only count that clears one
  burst per chirp (`doc/plan.rst`, Size).
- A stale fill_mask_q changes residuals only where the class of a sample
  changes within the first chirp after reset. Test powerup has such changes
  and kills the survivor from concrete power-up values, but none of the twelve
  bench tests has one, and 8'h01 cannot be seen at all. The two proofs are at
  module level, with the SRAM read data as a free input
  (`tests/survivors/README.md`).
- Weaknesses P-7 (weak bursts are not detected with the reset thresholds)
  and P-8 (slopes midway between grid points) in the review table.
- The clock pins present 147 fF (`clk`) and 182 fF (`ring_clk`), because the
  tree's first buffers stand far from the pins. Run P10 puts a buffer beside
  each clock pin after the tree: 18 fF for both, with 58 ps more insertion.

## Use

The test command, as CI runs it:

    bash .ci/run

It installs pytest, runs the model's unit tests, checks that the committed
bench vectors are reproduced by the model, then side by side (`make -j4 ci`)
the sign-off groups lock, design and bench, coverage and mutants, the
two-lane test, the four-state check and the survivors check, and the flow through global
placement with the floorplan and scan check, the early sign-off check and
the scan flush on the placed netlist (23 minutes on this machine, in a run on a clean clone of `8edc95e`).

The whole sign-off from a clean checkout is `make signoff`. Other targets:
`make vectors bench lanes2 xcheck resets-selftest survivors long clockgate`, `make
synth floorplan place cts route final`, `make eco`, `make eco-antenna`, `make
paths`, `make measure`, `make scan-flush`, `make antenna-strict`, `make
views`, `make views-check`, `make hold-cells`, `make scan-order-study`.

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the
sign-off), OpenROAD-flow-scripts with the ihp-sg13g2 platform, Yosys with
read_slang, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3 with
NumPy, and pytest from PyPI.

## Repository

| Folder | Contents |
|---|---|
| `spec/` | specification, microarchitecture |
| `doc/` | block plan, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file, `rtl/files.f` |
| `model/` | bit-exact reference model and the vector generator |
| `tb/` | top-level bench, four-state check, generated vectors |
| `tests/` | unit benches, model tests, two-lane, reset, long-run, clock-gate, scan, views and mutant-survivor checks |
| `flow/` | constraints, ORFS configuration, hooks, ECO, views and checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records, sign-off console output |
| `views/` | hand-off LEF and Liberty, generated by `make views` |
