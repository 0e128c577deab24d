# Potomac-RIM

Potomac-RIM is the interference mitigation engine of a four-receiver 77 GHz
automotive radar SoC, one hard block in IHP SG13G2 at 115 MHz. It takes the
four receive channels' samples from the decimation filters, finds the one
interference burst of each chirp, estimates the interfering chirp (dechirp
against eight trial slopes, FFT, peak, three Newton iterations on the
unwrapped phase), synthesises it, fits one complex amplitude per channel and
subtracts it. Further bursts are blanked. Every sample leaves exactly 7,360
cycles (two chirp intervals) after it arrived.

**Status: release 1.4 (commit `9a615fe`) is signed off at level `rim`.**

- Run R6 (`runs/r6.rst`) is `make signoff` from a clean checkout of
  `6c3ba87`, whose files differ from release 1.4's only in documents and
  records: every level, both ECO timing rounds with their antenna rounds,
  the diode round, the views and the checks, in 6 h 26 min on 8 threads.
  It gave SIGNOFF PASS, 30 checks (`runs/signoff_r6.txt`), and every own
  check passed. It rebuilt release 1.4's databases and views byte for byte.
- The release run (`--release`) on that database and those views gave
  SIGNOFF PASS, 31 checks, record included (`runs/signoff_release_r4.txt`);
  `runs/signoff.csv` is release 1.4's record, and R6's `--record` wrote it
  again unchanged.
- Release 1.4 gates the clocks throughout (163 gates, 82.7% of the
  flip-flops) and carries one protection diode, put in by `make
  eco-diodes` at the strict antenna deck's markers.
- To rebuild it: `git checkout 9a615fe`, then `make signoff` with the
  locked folder beside the checkout. Commits after `9a615fe` change
  documents and records only.

![Layout of release 1.4 (run R6)](doc/rim_layout_r4.png)

Release 1.4's GDS (variant `eco2_antenna_diodes`), 4,672.32 x 1,179.36 um,
eight SRAMs along the long edges (`flow/layout_picture.py`, platform layer
colours), drawn from run R4's GDS, which run R6 rebuilt equal apart from
its time stamps.

![Clock network of release 1.4](doc/rim_clock_r3.png)

The `clk` network (`make clock-picture`, drawn on run R3's final database,
whose clock cells release 1.4 keeps): registers coloured by their tap,
black behind a clock gate on a feed, grey for `ring_clk`, the trunk in red
from driver to load, macros hatched.

## Targets and results

Release 1.4, run R6 (`runs/r6.rst`, `runs/signoff_r6.txt`); the release run
on the same database is `runs/signoff_release_r4.txt`.

| Target (Statement of Work) | Limit | Release 1.4 | Source |
|---|---|---|---|
| Bursts removed per chirp, sustained | 1 per chirp | 10 of 10 (bench `workload`); 200 of 200 (`make long`) | sign-off bench; `make long` |
| Engine cycles per chirp | <= 3,680 | 3,421 | sign-off bench |
| Latency of every sample | exactly 7,360 cycles | min 7,360, max 7,360 | sign-off bench |
| Outputs against the reference model | bit for bit | 12 of 12 bench runs | sign-off bench |
| Resets at the 120 ns minimum, across both handshakes and both release orders | model's outputs | pass; bad inputs fail (`make resets-selftest`) | sign-off bench |
| Line and branch coverage | >= 90% | 98.8% lines, 98.3% branches | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 18 of 20; the three survivors killed or proved unobservable | sign-off mutants; `make survivors` |
| Gate-level simulation, synthesised and final netlist | every run | 24 of 24 | sign-off gatesim |
| Clock gating throughout | every register with an enable or a valid behind a gate, else a basis the netlist bears out | 11,461 of 13,854 flops (82.7%) behind 163 gates; every ungated group's basis holds | `make clockgate` |
| Full scan | every flop on a chain | 8 chains, flush 0 mismatches | `make scan-flush` |
| Synthesised logic cells | <= 96,000 (1.5 x 64,000) | 83,748 buffers and ties aside (89,536 in all) | sign-off size |
| Die area (frozen outline) | <= 5,510,348 um2 | 5,510,347 um2 | sign-off goals |
| Core clock 115 MHz, slow corner, extracted | setup slack >= 0 | +0.068 ns (func); shift +2.483 ns setup, +2.219 ns recovery of `rst_n` | sign-off slack |
| Hold, every mode and corner | >= 0 | +0.031 ns (fast); +0.185 ns at slow | sign-off slack |
| Port budgets, port registers near the clock mean | 3.5 ns; 3% or 500 ps | met; within 0.358 ns at slow | sign-off clocks |
| Static IR drop | <= 3% per rail | 0.103% (1.24 mV) | sign-off ir |
| Power, workload | report | 57.83 mW, clock network 23.66 | sign-off power |
| DRC main rules, LVS, antennas, routing | clean | 0 markers, LVS 11 of 11, antennas pass, 0 router violations | sign-off drc, lvs, antenna, routing |
| Antennas, strict deck (own check) | 0 markers | 0 markers | `make antenna-strict` |

The clock structure's own aims (block plan, Clocks), at slow in func with
sign-off's extraction of the final layout. They were set for 8,300 ungated
registers; with most registers behind gates on feeds, release 1.4 misses
the insertion, spread, port-register, hold-cell and setup aims.

| Aim | Release 1.4 | Met |
|---|---|---|
| `clk` mean insertion <= 2.4 ns | 3.520 ns | no |
| `clk` spread <= 0.40 ns | 1.488 ns | no |
| SRAM clock lead as planned (>= 0.3 ns ahead of the mean) | 0.148 to 0.779 ns | no |
| Port registers within 3% of the period (0.261 ns) | 0.358 ns | no |
| Clock network power below 50.85 mW | 23.66 mW | yes |
| Tree cells, clock wire (`make clock-census`) | 4,791 cells, 540,504 um | report |
| `ring_clk` no worse than 1.164 ns mean, 0.223 ns spread | 1.225 ns, 0.132 ns | spread only |
| Clock pins <= 20 fF, slow Liberty | 17.8 fF (`clk`), 18.0 fF (`ring_clk`) | yes |
| Hold delay cells <= 2,600 (`make hold-cells`) | 2,689 | no |
| Setup at slow >= +0.167 ns, hold met | +0.068 ns, hold met | no |

## Checks of the project's own

Each ran inside run R6's `make signoff`, on the final database, except
where the table says otherwise. Each has been seen to fail on a bad input
(below).

| Check | Command | Release 1.4 |
|---|---|---|
| Hand-off views against flat timing, tolerance 0.060 ns | `make views-check` | pass: 0.039 ns (`res_dat[*]` setup, slow) |
| Scan chain flush, 8 chains in shift mode | `make scan-flush` | pass: 0 mismatches, all 8 chains |
| Four-state reset check | `make xcheck` | pass: no X or Z over 29,247 core and 6,358 ring cycles |
| Strict antenna deck (a diode counts only once joined) | `make antenna-strict` | pass: 0 markers (2,273 s) |
| Layout measurements | `make measure` | `runs/measure_r4.txt` (R6 equal apart from session times) |
| Clock network census | `make clock-census` | 4,791 cells, 540,504 um (`runs/clock_census_r4.txt`, equal) |
| Hold delay cells by load | `make hold-cells` | 2,689 cells (`runs/hold_cells_r4.txt`, equal) |
| Floorplan, pins and scan on the placed database | `make floorplan-check` (CI) | pass: 47 of 47 |
| Mutant survivors | `make survivors` (CI) | fill_mask killed from concrete power-up values and by the four-state check; p1_clr and s_left proved unobservable |
| Clock gating, each ungated group's basis | `make clockgate` | pass: 2,393 flops ungated in 17 groups (`doc/clock_gates.rst`) |
| Kit's extra DRC rules, flat on 64 windows, SRAMs black boxes with their pin metal | `make drc-extra-windows` (not in `make signoff`) | pass: 0 markers, 29 min (`runs/drc_extra_windows_r14.txt`, on run R4's GDS) |
| Kit's extra DRC rules, whole die in deep or tiled mode | `make drc-extra-deep`, `make drc-extra-tiled` | not run on release 1.4; on release 1.1's GDS neither ended (3 h 54 min and 1 h 18 min, stopped) |

Failing inputs: `make views-check-selftest`, `scan-flush-selftest`,
`resets-selftest`, `survivors-selftest`, `long-selftest`,
`clockgate-selftest` (one basis taken out) and `make clockgate` on release
1.2 (28 groups); the floorplan check on run P6's placement; the antenna
deck on P6's GDS (12 markers); `make clock-census` on a placed database
(79 unrouted clock nets); `make drc-extra-deep-selftest`,
`drc-extra-tiled-selftest` and `drc-extra-windows-selftest` (one NWell
cell 0.50 um wide every 25 um, some on tile or window edges: NW.a markers
at all 11 places; all three in CI).

## Closed and open

Closed:
- Specification, microarchitecture and design review table, DR-1 to DR-8
  shown by bench runs or by the sign-off run.
- Reference model with 68 unit tests; twelve bench runs generated from it,
  including resets at the 120 ns minimum in every cycle of both ring
  handshakes and in both orders of release; 200 chirps in `make long`.
- RTL of every unit at full size, four FFT lanes, function frozen since
  release 1.0. Every register that loads on an enable or travels with a
  valid is behind one of 163 clock gates; the other 2,393 flops are valids,
  synchronisers, port registers and registers under 32 bits, each group's
  basis borne out by `make clockgate` (`doc/clock_gates.rst`).
- Closure: read-data registers at the SRAM pins, SRAM clocks ahead of the
  register mean, sign-off margins in repair, two ECO timing rounds on
  sign-off's extraction, each with an antenna round with gate upsizing,
  data-port buffers at their pins, and a diode at each marker of the strict
  antenna deck (`make eco-diodes`). Every ECO script in the tree runs inside
  `make signoff`.
- `make signoff` from a clean checkout runs every step and check in one
  command and rebuilds the release byte for byte (run R6).
- Hand-off views (`make views`): LEF and Liberty at slow and fast committed
  in `views/`, held to the rebuilt ones by sign-off; hand-off SDC per mode
  and corner, netlist, SPEF and GDS are built (`doc/integration.rst`).
- The ring's unit bench (`tests/unit/ring`, outside CI and `make signoff`)
  passes its seven runs (at `4156ff8`).
- Metal fill and density are left to the SoC (`doc/integration.rst`).

Open:
- The clock aims above that release 1.4 misses: mean insertion, spread,
  SRAM lead, port registers near the mean, hold cells and setup margin.
  Sign-off's port-skew and timing checks pass.
- The flow's repair cloned the clock gate `u_seq.u_det_cg`, and the ECO's
  timing does not find the clone's nets in sign-off's SPEF (STA-1650, two
  names), so those nets are timed without their wires in both ECO rounds
  and in the sessions of `make views`. Sign-off times them from its own
  extraction.
- `flow/eco.tcl` reads the SDC before the SPEF, so the port budgets'
  reference register is chosen without parasitics (`u_ring/cfg[0]`, 0.88 ns
  after the mean at slow) and the ECO's own timing reads setup and hold up
  to 0.6 ns worse than sign-off on the same database (study S2,
  `runs/s2.rst`). Both ECO rounds repair against these shifted budgets. The
  fix changes what the rounds repair, so it waits for a new layout run.
- The ECO's antenna rounds (`repair_antennas -ratio_margin 30`) left a net
  at 199.41 of 200 in OpenROAD's count, which the strict deck reads as
  200.37; why the margin did not take it was not read. `make eco-diodes`
  covers such nets only where the strict deck marks them.
- The kit's extra DRC rules are left out of `signoff/rim.toml`
  (`decks.extra_rules = false`): on the whole die they ended in none of
  four ways (`runs/r1.rst`). The windowed stand-in leaves the SRAMs'
  insides unchecked. Density rules are not run (no fill).
- Design review C-5 (scan hops across tap seams) and C-7 (no single row of
  taps) are left as they are.
- Cell count 2.8 times the Statement of Work's estimate of about 32,000
  (design review P-5): four FFT lanes are the only count that clears one
  burst per chirp (`doc/plan.rst`, Size).
- A stale fill_mask_q changes residuals only where the class of a sample
  changes within the first chirp after reset. Test powerup has such changes
  and kills the survivor from concrete power-up values, but none of the
  twelve bench tests has one, and 8'h01 cannot be seen at all. The two
  proofs are at module level, with the SRAM read data as a free input
  (`tests/survivors/README.md`).
- Weaknesses P-7 (weak bursts are not detected with the reset thresholds)
  and P-8 (slopes midway between grid points) in the review table.

## Runs

| Release | Commit | Signed off by | Record |
|---|---|---|---|
| 1.4 | `9a615fe` | run R6, `make signoff` from a clean checkout | `runs/r6.rst` |
| 1.3 | `0b49b90` | not signed off: strict antenna deck, 10 markers | `runs/r3.rst` |
| 1.2 | `bc319a5` | run R2, `make signoff` from a clean checkout | `runs/r2.rst` |
| 1.1 | `0905db8` | run R1, `make signoff` from a clean checkout | `runs/r1.rst` |
| 1.0 | `bd6fbba` | run P9, `make signoff` from a clean checkout | `runs/p9.rst` |

`runs/runs.csv` has the figures of every stage of every run and `runs/`
each run's record.

## Use

The test command, as CI runs it:

    bash .ci/run

It installs pytest, runs the model's unit tests, checks that the committed
bench vectors are reproduced by the model, then side by side (`make -j4 ci`)
the sign-off groups lock, design and bench, coverage and mutants, the
two-lane test, the four-state check and the survivors check, and the flow
through global placement with the floorplan and scan check, the early
sign-off check and the scan flush on the placed netlist, and the self-tests
of the three extra-DRC stand-ins (1,330 s in the CI run of `6c3ba87`).

The whole sign-off is `make signoff`, from a clean checkout with the locked
folder beside it (6 h 26 min for run R6 on 8 threads): the flow, sign-off's
extraction, the ECO round and its antenna round, `make signoff-eco2`,
`eco-diodes ECO_VARIANT=eco2_antenna`, `signoff-views` and
`signoff-checks`. A release rebuilds with `git checkout`, then `make
signoff`. Other targets: `make vectors bench lanes2 xcheck resets-selftest
survivors long clockgate clockgate-selftest`, `make synth floorplan place
cts route final`, `make eco`, `make eco-antenna`, `make eco-diodes`, `make
paths`, `make measure`, `make scan-flush`, `make antenna-strict`, `make
views`, `make views-check`, `make hold-cells`, `make clock-census`, `make
clock-picture`, `make drc-extra`, `make drc-extra-deep`, `make
drc-extra-tiled`, `make drc-extra-windows`, `make scan-order-study`.

## Tools

The project needs the installed sign-off command `signoff` (its verdict is
the sign-off), OpenROAD-flow-scripts with the ihp-sg13g2 platform, Yosys
with read_slang, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout,
Python 3 with NumPy, and pytest from PyPI.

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
