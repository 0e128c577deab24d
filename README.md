# Potomac-RIM

Potomac-RIM is the interference mitigation engine of a four-receiver 77 GHz
automotive radar SoC, one hard block in IHP SG13G2 at 115 MHz. It takes the
four receive channels' samples from the decimation filters, finds the one
interference burst of each chirp, estimates the interfering chirp (dechirp
against eight trial slopes, FFT, peak, three Newton iterations on the
unwrapped phase), synthesises it, fits one complex amplitude per channel and
subtracts it. Further bursts are blanked. Every sample leaves exactly 7,360
cycles (two chirp intervals) after it arrived.

**Status: not signed off.** The first full pass is done: the whole design
went to GDS (run P5), an ECO stage on the routed database repaired P5's
hold misses and its worst setup path but brought in new failures of its own
(run P5e), and sign-off ran whole on P5e in both modes (`signoff run signoff/rim.toml
-D variant=eco --record`). What still fails is listed by class below and in
`signoff/pending`. RTL is frozen at `65d719c` (see *RTL freeze*).

![Layout of run P5, 6_final.gds](doc/rim_layout.png)

Run P5's GDS (`flow/layout_picture.py`, platform layer colours), 4,672.32 x
1,179.36 um, eight SRAMs along the long edges.

![Placement by unit, run P5](doc/rim_placed.png)

Run P5's final database by unit (`flow/picture.py`): west raw port blue, east
raw port cyan, sequencer red, engine sequencer purple, dechirp orange, FFT
green, CORDIC pink, Newton olive, CMAC grey, ring black; SRAMs outlined.

## Targets and results

| Target (Statement of Work) | Limit | Measured | Commit, run |
|---|---|---|---|
| Bursts removed per chirp, sustained, 115 MHz | 1 per chirp | 10 of 10 chirps removed | `65d719c` RTL, bench `workload` in sign-off run P5e |
| Engine cycles per chirp | <= 3,680 | 3,421 | same |
| Latency of every sample | exactly 7,360 cycles | min 7,360, max 7,360 | same |
| Outputs against the reference model | bit for bit | 10 of 10 runs pass | same |
| Two lanes clear every second burst (design review DR-2) | every second chirp | 5 of 10 removed, 5 overruns | `make lanes2` |
| Line and branch coverage | >= 90% | 98.8% lines, 98.2% branches | sign-off run P5e, coverage |
| Mutants caught | 85% of 30, 70% of 20 | pass, 3 survivors (below) | sign-off run P5e, mutants |
| Gate-level simulation, synthesised and final netlist | every run | 20 of 20 pass | sign-off run P5e, gatesim |
| Synthesised logic cells | <= 96,000 (1.5 x 64,000) | 89,214 | sign-off run P5e, size |
| Core clock 115 MHz at the slow corner, routed and extracted | setup slack >= 0 | -0.097 ns (3 endpoints, one SRAM read) | sign-off run P5e, slack |
| Hold, every mode and corner | >= 0 | met (P5: -0.022 ns at fast before the ECO) | sign-off run P5e, slack |
| Port budgets, port registers near the clock mean | 3.5 ns; 3% or 500 ps | met; port registers within 0.178 ns | sign-off clocks; `make measure`, run P5 |
| Static IR drop | <= 3% per rail | 0.087% (1.05 mV) on VDD, 0.08% on VSS | sign-off run P5e, ir |
| Power, workload | report | 107.14 mW: internal 84.69, switching 22.42, leakage 0.03; clock 51.23, sequential 40.83, macros 7.70 | sign-off run P5e, power |
| DRC, LVS, antennas | clean | P5: DRC main rules 0 markers, LVS pass, antenna pass. P5e: 775 metal-fill spacing markers, 16 LVS shorts, 205 routing shorts (ECO wires over kept fill) | sign-off run P5e |

The cell count is 2.8 times the Statement of Work's estimate of about 32,000.

## Sign-off runs

Console output of both: `runs/signoff_p5.txt`, `runs/signoff_p5e.txt`.

| Run | Database | Verdict | Recorded |
|---|---|---|---|
| P5 | `base`, flow commit `891cdbc`, RTL `65d719c` | stopped after 3 h 15 min with two of the kit's six extra DRC decks unfinished; every other check completed (below) | no |
| P5e | `eco` (make eco on P5), commit `c68ded5` | SIGNOFF FAIL: 23 passed; failed rtl, routing, drc, lvs, slack, electrical | `runs/signoff.csv` |

Failures by class (check: item, worst figure):

| Class | Run P5 | Run P5e | Pending |
|---|---|---|---|
| Timing setup, func, slow | -0.097 ns, 17 endpoints, TNS -1.08 ns (u_seq/smax_q from the detector averages) | -0.097 ns, 3 endpoints, TNS -0.19 ns (u_east/u_raw_b A_DOUT[53] to rdat[53]) | `rim:slack:setup/func/slow_1p08V_125C` |
| Timing setup, other modes and corners | met | met | - |
| Timing hold, func and shift, fast | -0.022 ns, 8 endpoints (scan data hops Q to SCD) | met | - |
| Timing hold, slow and typical | met | met | - |
| Electrical: capacitance | 21 pins at slow, worst 92.37 fF against 64 (SRAM A_DOUT) | 24 pins at slow, worst 196.2 fF (SRAM A_DOUT; the ECO put their buffers at the macro's origin) | `rim:electrical:capacitance/*` |
| Electrical: slew, fanout | met | met | - |
| Clocks | met (16 of 16) | met (16 of 16); clock slew 61 ps, port skew 0.179 ns | - |
| Routing, antenna (LEF rules) | met | antenna met; routing: 205 shorts, ECO wires to the kept metal fill (router checker 0 violations) | `rim:routing:shorts` |
| DRC, main rules | 0 markers (front, back, wells) | 775 markers: M2Fil.c 210, M3Fil.c 250, M4Fil.c 194, M5Fil.c 121 (fill too near ECO wires) | `rim:drc:rule/M*Fil.c` |
| DRC, extra rules | extra1, 2, 3, 5: 0 markers; extra0, 4 unfinished | not run (`decks.extra_rules = false`) | - |
| LVS | met (11 of 11) | 16 shorts through the same fill | `rim:lvs:shorts` |
| Function, logic | rtl: 459 of 13,904 registers' next states not matched to the RTL | the same, 459 of 13,904 | `rim:rtl:registers` |
| Power, IR | met | met: 107.14 mW, IR 0.087% | - |

## Cells by unit

Run P2 synthesis (`make synth`, hierarchical, ABC area script, Booth
multipliers), cells without buffers and ties, commit `bcac0c0`:

| Unit | Instances | Cells, 4 lanes | Area um2 x 1000 | Cells, 2 lanes |
|---|---|---|---|---|
| rim_dechirp | 1 | 19,919 | 248 | 12,312 |
| rim_rawport | 2 | 10,691 | 230 | 10,691 |
| rim_fft_bfly | 2 | 10,470 | 131 | 4,976 |
| rim_cmac | 1 | 9,111 | 115 | 9,111 |
| rim_newton | 1 | 7,615 | 96 | 7,615 |
| rim_cordic | 1 | 6,821 | 124 | 6,795 |
| rim_eng | 1 | 6,464 | 124 | 7,051 |
| rim_seq | 1 | 5,013 | 88 | 5,016 |
| rim_envdet | 4 | 3,705 | 69 | 3,699 |
| rim_ring | 1 | 2,205 | 63 | 2,205 |
| rim_fft, rim_fft_peak, twiddles | 1 | 4,441 | 57 | 3,682 |
| SRAM wrappers, pipes, gates, synchronisers | 94 | 2,052 | 1,054 | 2,052 |
| total | | 89,214 | | 75,912 |

`FFT_LANES` is 4. Two lanes come nearer the 32,000-cell estimate but need
5,467 engine cycles a chirp (bench `workload` at two lanes), so they clear a
burst only every second chirp and miss the Statement of Work's one burst per
chirp; four lanes are the only count that meets it.

## Worst path of each class

`make paths` (flow/paths.tcl) on the placed database, ideal clocks, setup
slack in ns:

| Class | P3 (`50f7708`) | P4 (`65d719c`) |
|---|---|---|
| raw SRAM read | +0.18 | +0.14 |
| bank SRAM read | +2.15 | +1.94 |
| passes to and from the raw ports | +2.39 | +3.07 |
| butterflies, permutation | +0.51 | +0.10 |
| dechirp | +0.89 | +0.52 |
| CORDIC | +2.01 | +2.00 |
| Newton | +0.32 | +0.65 |
| CMAC | -1.13 | +0.38 |
| engine sequencer | +1.37 | +1.92 |
| sequencer | +0.49 | -0.33 |
| sample inputs, residual outputs | +2.64, +3.84 | +2.51, +3.96 |

P4's worst path ends in the sequencer's running peak of the detector averages
(`u_seq/smax_q`), which come from the raw ports at both ends of the strip.
P4: core 4,656.96 x 1,164.24 um, utilisation 49%, 92,354 synthesised cells,
13,835 scan flip-flops, 1,570,018 um2 of standard cells after scan.

## Layout figures

`make measure` on run P5's final database with sign-off's extracted
parasitics, one session for each mode and corner (`runs/measure_p5.txt`):

| Figure | slow | fast |
|---|---|---|
| clk insertion at registers, min / mean / max | 2.417 / 2.895 / 3.050 ns | 1.103 / 1.327 / 1.386 ns |
| clk spread at registers (max - min) | 0.633 ns | 0.283 ns |
| ring_clk insertion, min / mean / max | 1.066 / 1.173 / 1.228 ns | 0.483 / 0.528 / 0.561 ns |
| SRAM clock pins against the clk mean | -0.313 to +0.177 ns | -0.145 to +0.052 ns |
| 475 port registers, worst offset from their clock's mean | -0.178 ns (2 beyond 0.1 ns) | -0.082 ns |

The figures are the same in func and shift mode. Clock nets drive at most 8
sinks. Utilisation (cells, taps and macros over the core) is 53.38%:
1,908,620 um2 of 110,508 standard cells and 985,476 um2 of macros in a core
of 5,421,819 um2. The flow's own clock-tree report gives larger skews
(report_clock_skew counts uncertainty and reconvergence).

## Checks of the project's own

| Check | Command | Result | Run |
|---|---|---|---|
| Scan chain flush, 8 chains in shift mode against the chain report | `make scan-flush` | pass: chains 0-6 of 1,886-1,887 flops, chain 7 of 630; `--selftest` cuts chain 3 and fails as it must | P5 and P5e final netlists; CI on the placed netlist |
| Four-state reset check, six chirps and a reset mid-drain | `make xcheck` | pass: 2,097 residuals, no X; fails on a removed reset in rim_envdet | CI |
| Strict antenna deck (a diode counts only once joined) | `make antenna-strict` | fail: 10 markers (Ant.b, Metal3 to TopMetal2) on two gates of one cell at (1830.9, 988) um | P5 GDS |
| Layout measurements | `make measure` | above | P5 |

## RTL freeze

The RTL is frozen at commit `65d719c` (last change: CMAC operands registered
at its input). From then on an RTL change needs a reason from a report, a
review or a failing test.

Outline from the frozen area (architecture, section 6): 1,570,018 um2 of
standard cells after scan replacement (run P4's floorplan database) plus
985,476 um2 of macros, at 47% and 4:1, rounded to whole rows and sites:

| | Width um | Height um | Area um2 |
|---|---|---|---|
| core | 4,656.96 | 1,164.24 | 5,421,819 |
| die (core with 7.68 um and 7.56 um margins for the pins) | 4,672.32 | 1,179.36 | 5,510,347 (die_area_um2) |

Run P4's floorplan is at this outline, and P5 takes P4's floorplan,
placement and clock tree (`runs/runs.csv`); sign-off's placement check of
run P5 gives the same die and core figures.

The sign-off rtl check calls for one change that is not made yet: synthesis
re-encodes the sequencer's candidate state `u_seq.cst_q` (two bits) as three
one-hot flops, and the check then leaves 459 registers downstream of it
unmatched or different. An `fsm_encoding = "none"` attribute on `cst_q` keeps
its encoding (trial synthesis: two flops); the trial check of that netlist at
floorplan stage was not conclusive, so the change is held back until a run
shows that it clears the check.

## Closed and open

Closed:
- Specification, microarchitecture, design review table
  (`doc/design_review.rst`) with DR-1 to DR-8 shown by bench runs or by the
  whole sign-off run.
- Reference model with 68 unit tests; ten bench runs generated from it.
- RTL of every unit at full size, four FFT lanes, one netlist; frozen.
- First full pass: scan (8 chains, flushed), clock trees within the fanout
  limit of 8, global and detailed routing on Metal2 to Metal5 with antenna
  repair, fill cells, GDS (run P5); ECO stage on the routed database (P5e).
- Whole sign-off run in both modes, recorded (`runs/signoff.csv`).
- Bench, coverage, mutants, gate-level simulation, size, equiv, structure,
  crossings, placement, grid, macros, parasitics, corners, sdc, constrained,
  exceptions, clocks pass in sign-off.

Open:
- Setup at slow: -0.097 ns on one SRAM read (P5e), and 24 SRAM output pins
  over the 64 fF limit: the ECO placed their splitting buffers at the
  macro's origin. flow/electrical.tcl now places them at the pin.
- Routing shorts, LVS shorts and metal-fill DRC markers of run P5e: the ECO
  stage routed over the metal fill that the flow had put in the routed
  database. flow/eco.tcl now removes the fill first and makes it again after
  routing. Neither fix has been run yet; the next step is `make eco` again
  from run P5 with P5's sign-off parasitics, then the whole sign-off run.
  Run P5 itself had no routing, LVS or main-rule DRC failure.
- rtl check: 459 registers not matched (see *RTL freeze*).
- Strict antenna deck: 10 markers at one cell (own check).
- The kit's extra DRC rules did not finish on P5 in 3 h 15 min and are left
  out of the recorded run.
- Cell count 2.8 times the estimate (design review P-5).
- Mutant survivors, each shown unobservable from the ports by the RTL (not by
  a proof): `rim_rawport.sv:61` fill_mask_q loads the reset value of
  u_seq.fill_mask_q on the first clock of reset, before anything reads it;
  `rim_eng.sv:794` s_left_q is written in the same cycle as the estimation
  phase starts, before any read; `rim_cmac.sv:244` p1_clr_q loads a reset
  register on the first clock of reset, and a stale 1 only writes reset
  values. No bench can kill them.
- Weaknesses P-7 (weak bursts are not detected with the reset thresholds)
  and P-8 (slopes midway between grid points) in the review table.
- Hand-off views (`make views`: Liberty per corner, LEF) are scripted but not
  yet produced.

## Use

The test command, as CI runs it:

    bash .ci/run

It installs pytest, runs the model's unit tests, checks that the committed
bench vectors are reproduced by the model, runs `signoff run
signoff/rim.toml --only lock,design,bench`, coverage and mutants, the
two-lane test, the four-state check, takes the design through global
placement and runs the floorplan and scan check, the early sign-off check and
the scan flush on it (about 35 minutes).

Other targets: `make vectors`, `make bench`, `make lanes2`, `make xcheck`,
`make synth floorplan place cts route final`, `make eco` (ECO stage on the
routed database, variant `eco`), `make paths`, `make measure`, `make
scan-flush`, `make antenna-strict`, `make views`, `make signoff`. The whole
sign-off of the ECO variant: `signoff run signoff/rim.toml -D variant=eco
--record`.

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the
sign-off), OpenROAD-flow-scripts with the ihp-sg13g2 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and
pytest from PyPI.

## Repository

| Folder | Contents |
|---|---|
| `spec/` | specification, microarchitecture |
| `doc/` | floorplan and clocking plan, interface, integration notes, design review, fit-window study |
| `rtl/` | SystemVerilog RTL, one module per file, `rtl/files.f` |
| `model/` | bit-exact reference model and the vector generator |
| `tb/` | top-level bench, four-state check, generated vectors |
| `tests/` | unit benches, model tests, two-lane test, simulation models |
| `flow/` | constraints, ORFS configuration, hooks, checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
