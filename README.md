# Potomac-RIM

Potomac-RIM is the interference mitigation engine of a four-receiver 77 GHz
automotive radar SoC, one hard block in IHP SG13G2 at 115 MHz. It takes the
four receive channels' samples from the decimation filters, finds the one
interference burst of each chirp, estimates the interfering chirp (dechirp
against eight trial slopes, FFT, peak, three Newton iterations on the
unwrapped phase), synthesises it, fits one complex amplitude per channel and
subtracts it. Further bursts are blanked. Every sample leaves exactly 7,360
cycles (two chirp intervals) after it arrived.

**Status: signed off at level `rim`.** Run P6f passes the whole sign-off run
in both modes (SIGNOFF PASS, 30 checks; `signoff run signoff/rim.toml -D
variant=eco2_antenna --record`, recorded at `c966c21`). The release bars pass
too (`--release`, SIGNOFF PASS, 31 checks with the record check, at `f2af84f`;
`runs/signoff_release.txt`). Release 1.0 is not declared yet: the project's
own views check still misses its tolerance on the ring inputs, and `make
signoff` has not been run as one command from a clean checkout (see *Open*).

![Layout of run P6f, 6_final.gds](doc/rim_layout.png)

Run P6f's GDS, 4,672.32 x 1,179.36 um, eight SRAMs along the long edges
(`flow/layout_picture.py`, platform layer colours).

## Targets and results

Final run P6f: flow commit `001cf0e` (P6), ECO scripts at `fe58e6a`, RTL frozen at `65d719c` plus the
state-encoding attribute of `132cb67`, database `eco2_antenna` (P6, its ECO
stage and the ECO's antenna round). Sign-off figures come from
`signoff run signoff/rim.toml -D variant=eco2_antenna --record`
(`runs/signoff_p6f.txt`, `runs/signoff.csv`). The variants are named
`eco2` and `eco2_antenna` because `eco` held run P6e; `make signoff` builds
the same sequence as `eco` and `eco_antenna`.

| Target (Statement of Work) | Limit | Measured | Source |
|---|---|---|---|
| Bursts removed per chirp, sustained | 1 per chirp | 10 of 10 (bench `workload`); 200 of 200 (`make long`) | sign-off bench; `make long` |
| Engine cycles per chirp | <= 3,680 | 3,421 (bench), 3,422 (200 chirps) | same |
| Latency of every sample | exactly 7,360 cycles | min 7,360, max 7,360 | same |
| Outputs against the reference model | bit for bit | 12 of 12 bench runs | sign-off bench |
| Resets at the 120 ns minimum, across both handshakes and both release orders | model's outputs | pass (`reset_commit`, `reset_status`); bad inputs fail (`make resets-selftest`) | sign-off bench |
| Line and branch coverage | >= 90% | 98.8% lines, 98.2% branches | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 18 of 20; 3 survivors (below) | sign-off mutants |
| Gate-level simulation, synthesised and final netlist | every run | 24 of 24 pass (12 runs on each netlist) | sign-off gatesim |
| Synthesised logic cells | <= 96,000 (1.5 x 64,000) | 85,940 | sign-off size |
| Die area (frozen outline) | <= 5,510,348 um2 | 5,510,347 um2 | sign-off goals |
| Core clock 115 MHz, slow corner, extracted | setup slack >= 0 | +0.260 ns (func); shift +2.932 ns | sign-off slack |
| Hold, every mode and corner | >= 0 | +0.076 ns (fast); +0.227 ns at slow | sign-off slack |
| Port budgets, port registers near the clock mean | 3.5 ns; 3% or 500 ps | met; port registers within 0.165 ns of the clock mean at slow | sign-off clocks; `make measure` |
| Static IR drop | <= 3% per rail | 0.096% (1.15 mV), supplies at the TopMetal1 pins | sign-off ir |
| Power, workload | report | 106.93 mW: internal 84.21, switching 22.69, leakage 0.03; clock 51.02, sequential 40.86, macros 7.66 | sign-off power |
| DRC main rules, LVS, antennas, routing | clean | DRC 0 markers, LVS pass (11 of 11), antennas pass, router 0 violations | sign-off drc, lvs, antenna, routing |

## Runs

| Run | Database | Result | Record |
|---|---|---|---|
| P5 | flow `891cdbc` | first pass to GDS; setup -0.097 ns, hold -0.022 ns, 21 SRAM output loads over 64 fF, rtl | `runs/p5.rst` |
| P5e | ECO on P5 | hold met; 205 shorts and 775 fill markers from ECO wires over kept fill | `runs/p5e.rst` |
| P6 | flow `001cf0e`, from synthesis, 1 h 48 min | DRC, LVS, routing, rtl pass; setup -0.056 ns, hold -0.050 ns, 11 SRAM input slews, 1 antenna net | `runs/p6.rst` |
| P6e, P6e2 | ECO on P6 with P6's sign-off parasitics | setup +0.259 ns, hold +0.076 ns, slews met; the antenna net left after three diode rounds | `runs/p6.rst` |
| P6f | antenna round on P6e2 (`make eco-antenna`) | SIGNOFF PASS, 30 checks; setup +0.260 ns, hold +0.076 ns | `runs/p6.rst` |

`runs/runs.csv` has the figures of every stage of every run.

## Checks of the project's own

| Check | Command | Result | Run |
|---|---|---|---|
| Scan chain flush, 8 chains in shift mode | `make scan-flush` | pass: chains 0-6 of 1,886 flops, chain 7 of 630, 0 mismatches | P6f final netlist |
| Four-state reset check | `make xcheck` | pass: 2,097 residuals, no X or Z | RTL |
| Strict antenna deck (a diode counts only once joined) | `make antenna-strict` | pass: 0 markers (P6 before the antenna round: 12 at one inverter) | P6f GDS |
| Hand-off views against flat timing | `make views-check` | fail: `ring_in_dat[7]` setup 0.066 ns off flat timing at slow, tolerance 0.060 ns; other buses within 0.031 ns | P6f views |
| Layout measurements | `make measure` | clk insertion 3.010 ns mean, 0.662 ns spread at slow; SRAM clocks 0.26 to 0.41 ns ahead of the mean (`runs/measure_p6f.txt`) | P6f |
| Clock gating | `make clockgate` | 5,337 of 13,846 flops behind 80 gates (P5's synthesis) | bench workload, `make long` |

## Closed and open

Closed:
- Specification, microarchitecture, design review table with DR-1 to DR-8
  shown by bench runs or by the whole sign-off run.
- Reference model with 68 unit tests; twelve bench runs generated from it,
  including resets at the 120 ns minimum in every cycle of both ring
  handshakes and in both orders of release.
- RTL of every unit at full size, four FFT lanes; frozen, with one later
  attribute that the rtl check called for (`132cb67`).
- Closure run P6 from synthesis: read-data registers at the SRAM pins, SRAM
  clocks 0.3 ns ahead of the register mean, sign-off margins in repair, ECO
  stage on sign-off's extraction, antenna round with gate upsizing.
- Hand-off views (`make views`): LEF and Liberty at slow and fast are
  committed in `views/` and held to the rebuilt ones by sign-off; hand-off
  SDC per mode and corner, netlist, SPEF and GDS are built.
- Metal fill and density are left to the SoC (`doc/integration.rst`).

Open:
- Views check (own): the Liberty views read the ring inputs' setup 0.066 ns
  pessimistic and their hold 0.065 ns optimistic at slow, beyond the check's
  0.060 ns tolerance, because scalar arcs do not follow those pins' 150 fF of
  wire. The integration notes ask the SoC for 0.07 ns of hold margin there.
- Hold buffers: 3,711 in P6, at least 1,858 of them on scan hops between
  flops on different clock branches (`runs/p6.rst`). Chains ordered by
  clock leaf would need fewer; not tried.
- The kit's extra DRC rules are left out (`decks.extra_rules = false`): they
  did not finish on P5 in 3 h 15 min.
- Cell count 2.7 times the Statement of Work's estimate of about 32,000
  (design review P-5): four FFT lanes are the only count that clears one
  burst per chirp (`doc/plan.rst`, Size).
- Mutant survivors, each argued unobservable from the ports by reading the
  RTL (not by a proof): `rim_rawport.sv:61` fill_mask_q, `rim_eng.sv:794`
  s_left_q, `rim_cmac.sv:244` p1_clr_q. No bench has killed them.
- Weaknesses P-7 (weak bursts are not detected with the reset thresholds)
  and P-8 (slopes midway between grid points) in the review table.
- `make signoff` from a clean checkout has not been run as one command. Its
  steps were run one by one on this machine for P6f (`runs/p6.rst`). From
  those steps' times the whole command takes about 5 hours: flow 1 h 50 min,
  two extractions 10 min, ECO with report and GDS 55 min, antenna round
  35 min, views 5 min, sign-off 35 min, own checks 50 min (the strict
  antenna deck alone 41 min).
- `make long` has not been shown to fail on a bad input.

## Use

The test command, as CI runs it:

    bash .ci/run

It installs pytest, runs the model's unit tests, checks that the committed
bench vectors are reproduced by the model, then side by side (`make -j4 ci`)
the sign-off groups lock, design and bench, coverage and mutants, the
two-lane test and the four-state check, and the flow through global
placement with the floorplan and scan check, the early sign-off check and
the scan flush on the placed netlist (24 minutes on this machine).

The whole sign-off from a clean checkout is `make signoff`. Other targets:
`make vectors bench lanes2 xcheck resets-selftest long clockgate`, `make
synth floorplan place cts route final`, `make eco`, `make eco-antenna`, `make
paths`, `make measure`, `make scan-flush`, `make antenna-strict`, `make
views`, `make views-check`.

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the
sign-off), OpenROAD-flow-scripts with the ihp-sg13g2 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and
pytest from PyPI.

## Repository

| Folder | Contents |
|---|---|
| `spec/` | specification, microarchitecture |
| `doc/` | block plan, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file, `rtl/files.f` |
| `model/` | bit-exact reference model and the vector generator |
| `tb/` | top-level bench, four-state check, generated vectors |
| `tests/` | unit benches, model tests, two-lane, reset, long-run, clock-gate, scan and views checks |
| `flow/` | constraints, ORFS configuration, hooks, ECO, views and checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records, sign-off console output |
| `views/` | hand-off LEF and Liberty, generated by `make views` |
