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
complete at full size and pass bit for bit; the block has not yet been laid
out to GDS. See *Closed and open* below.

<!-- layout picture: added with the first placed run -->

## Targets and results

Figures from commit `abde6f4` and the runs named.

| Target (Statement of Work) | Limit | Measured | Run |
|---|---|---|---|
| Bursts cleared per chirp at 115 MHz, sustained | 1 per chirp | 10 of 10 chirps removed | bench `workload` |
| Engine cycles per chirp | <= 3,680 | 3,379 | `signoff run --only lock,design,bench` |
| Latency of every sample | exactly 7,360 cycles | 7,360 min, 7,360 max | same run |
| Outputs against the reference model | bit for bit | 9 of 9 bench runs pass | same run |
| RTL line and branch coverage | >= 90% | pass | `signoff run --only coverage,mutants` |
| Mutants caught | 26/30 and 14/20 | pass, 8 survivors listed | same run |
| Core clock, slow corner | 8.695 ns | not yet laid out | - |
| Static IR drop | <= 3% per rail | not yet laid out | - |
| Cells (plan about 32,000) | ceiling 64,000 x 1.5 logic cells | about 106,000 at trial synthesis | `make synth` |

## Closed and open

Closed:
- Specification (`spec/rim.rst`), microarchitecture, reference model with 64
  unit tests, nine bench runs generated from the model.
- RTL of every unit at full size, four FFT lanes, in one netlist.
- Bench, coverage and mutants pass in sign-off.

Open:
- Cell count over the ceiling at trial synthesis; area work in progress.
- Floorplan, placement and the rest of the flow on the real netlist.
- Two-lane configuration: model run only (`model/gen_vectors.py --lanes 2`),
  no RTL test at top level yet.
- Mutant survivors 4, 5, 10, 33, 98, 101, 108, 110 of the default draw need
  better tests.

## Use

The test command, as CI runs it:

    bash .ci/run

It installs pytest, runs the model's unit tests, checks that the committed
bench vectors are reproduced by the model, runs `signoff run
signoff/rim.toml --only lock,design,bench`, takes the design through global
placement and runs the floorplan check and the early sign-off check on it.

Other targets: `make vectors`, `make bench`, `make mutants`, `make synth
floorplan place cts route final`, `make signoff`.

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the
sign-off), OpenROAD-flow-scripts with the ihp-sg13g2 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and
pytest from PyPI.

## Repository

| Folder | Contents |
|---|---|
| `spec/` | specification, microarchitecture |
| `doc/` | design review, interface, study of the fit window |
| `rtl/` | SystemVerilog RTL, one module per file, `rtl/files.f` |
| `model/` | bit-exact reference model and the vector generator |
| `tb/` | top-level bench, four-state check, generated vectors |
| `tests/` | unit benches, model tests, simulation models |
| `flow/` | constraints, ORFS configuration and hooks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
