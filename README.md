# Potomac-RIM

Potomac-RIM is the interference mitigation engine of a four-receiver 77 GHz
automotive radar SoC, one hard block in IHP SG13G2 at 115 MHz. It takes the
four receive channels' samples from the decimation filters, finds the one
interference burst of each chirp, estimates the interfering chirp (dechirp
against eight trial slopes, FFT, peak, three Newton iterations on the
unwrapped phase), synthesises it, fits one complex amplitude per channel and
subtracts it. Further bursts are blanked. Every sample leaves exactly 7,360
cycles (two chirp intervals) after it arrived.

**Status: not signed off.** The RTL, the reference model and the bench are
complete at full size and agree bit for bit; the design has been placed, its
clock tree built and routed globally at the 115 MHz target, but no layout has
reached GDS and no whole sign-off run exists yet. See *Closed and open*.

![Placement by unit, run P4](doc/rim_placed.png)

Placement of run P4 (`flow/picture.py`), cells coloured by unit: west raw
port blue, east raw port cyan, sequencer red, engine sequencer purple,
dechirp orange, FFT green, CORDIC pink, Newton olive, CMAC grey, ring black;
SRAMs outlined.

## Targets and results

| Target (Statement of Work) | Limit | Measured | Commit, run |
|---|---|---|---|
| Bursts removed per chirp, sustained, 115 MHz | 1 per chirp | 10 of 10 chirps removed | `65d719c`, bench `workload` |
| Engine cycles per chirp | <= 3,680 | 3,421 | same, `signoff run --only lock,design,bench` |
| Latency of every sample | exactly 7,360 cycles | min 7,360, max 7,360 | same |
| Outputs against the reference model | bit for bit | 10 of 10 runs pass | same |
| Two lanes clear every second burst (design review DR-2) | every second chirp | 5 of 10 removed, 5 overruns | same, `make lanes2` |
| Line and branch coverage | >= 90% | pass | `bcac0c0`, `--only coverage,mutants` |
| Mutants caught | 26 of 30, 14 of 20 | pass, 4 survivors (below) | same |
| Gate-level simulation, synthesised netlist | every run | 10 of 10 pass | `bcac0c0`, `--only size,gatesim` |
| Synthesised logic cells | <= 96,000 (1.5 x 64,000) | 89,214 | same |
| Core clock at the slow corner, placed | WNS >= -0.43 ns (5% of the period) at placement | WNS -0.33 ns, TNS -5.41 ns (ideal clocks); -0.03 ns after the tree and repair | `65d719c`, run P4 |
| Port budgets, skew at port registers | 3.5 ns, 500 ps | not yet measured after the tree | - |
| Static IR drop | <= 3% per rail | not yet measured | - |
| DRC, LVS, antennas | clean | not yet run | - |

The cell count is 2.8 times the Statement of Work's estimate of about 32,000.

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

## Closed and open

Closed:
- Specification (`spec/rim.rst`), microarchitecture, design review table
  (`doc/design_review.rst`) with DR-1 to DR-7 and the second review's five
  cases shown by bench runs.
- Reference model with 68 unit tests; ten bench runs generated from it.
- RTL of every unit at full size, four FFT lanes, one netlist; the two-lane
  build tested too.
- Bench, coverage, mutants, gate-level simulation of the synthesised netlist
  and the size check pass in sign-off.
- Constraints for both modes pass `signoff run --early` (sdc, constrained,
  exceptions) on the placed database in CI; floorplan and scan check 46 of 46.

Open:
- Timing closure: run P4 (current RTL) is placed at WNS -0.33 ns; after the
  clock tree and repair it stands at -0.03 ns setup and +0.05 ns hold
  (estimated parasitics, 3,128 hold buffers); global route has no overflow,
  WNS -0.01 ns, no hold violation and 82 slew violations. Detailed routing,
  extraction and GDS are still to come.
- Detailed routing, GDS and the whole sign-off run (DR-8 needs the first
  routed run with extracted parasitics at both corners).
- Cell count 2.8 times the estimate (design review P-5).
- Mutant survivors of the default draw, none reachable from the ports:
  `rim_rawport.sv:61` fill_mask_q not reset (reloaded from a reset register
  on the first clock of reset), `rim_eng.sv:794` s_left_q not reset (loaded
  before any read), `rim_cmac.sv` p0 data enable stuck at 1 and p1_clr_q not
  reset (no output changes).
- Weaknesses P-7 (weak bursts are not detected with the reset thresholds)
  and P-8 (slopes midway between grid points) in the review table.

## Use

The test command, as CI runs it:

    bash .ci/run

It installs pytest, runs the model's unit tests, checks that the committed
bench vectors are reproduced by the model, runs `signoff run
signoff/rim.toml --only lock,design,bench`, coverage and mutants, the
two-lane test, takes the design through global placement and runs the
floorplan and scan check and the early sign-off check on it (about 45
minutes).

Other targets: `make vectors`, `make bench`, `make lanes2`, `make synth
floorplan place cts route final`, `make paths`, `make signoff`.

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
