# Potomac-RIM

Potomac-RIM is the interference mitigation engine of a four-receiver 77 GHz
automotive radar SoC, one hard block in IHP SG13G2 at 115 MHz. It takes the
four receive channels' samples from the decimation filters, finds the one
interference burst of each chirp, estimates the interfering chirp (dechirp
against eight trial slopes, FFT, peak, three Newton iterations on the
unwrapped phase), synthesises it, fits one complex amplitude per channel and
subtracts it. Further bursts are blanked. Every sample leaves exactly 7,360
cycles (two chirp intervals) after it arrived.

**Status: release 1.2 is signed off at level `rim`.**

- Release 1.2 is commit `bc319a5`. Run R2, `make signoff` from a clean
  checkout of it, passed every check of the project's own in 2 h 27 min,
  and its sign-off run gave SIGNOFF PASS with `lock` not applicable, since
  the clone had no locked folder beside it; `make signoff-final` on the same
  database with that folder in place then gave SIGNOFF PASS, 30 checks, lock
  included, and the release run (`--release`) SIGNOFF PASS, 31 checks,
  record included (`runs/r2.rst`, `runs/signoff_r2.txt`,
  `runs/signoff_release_r2.txt`). R2 rebuilt run D4 exactly, views included.
  To rebuild it: `git checkout bc319a5`, then `make signoff` with the locked
  folder beside the checkout.
- Release 1.2 changes the flow only (`rtl/`, `tb/` and constraints as
  release 1.1 has them): `ring_clk`'s tree at sg13g2_buf_16, leaf
  buffers and no dummy loads on `clk`, deep clock gates grouped on feeds by
  their own insertion, and a first antenna round that always repairs. Against
  release 1.1 it cuts the clock network's power from 57.89 to 33.22 mW and
  the `clk` spread from 0.484 to 0.402 ns, for 13 ps more mean insertion and
  setup +0.256 ns against +0.342 ns.
- Release 1.1 is commit `0905db8` (run R1, `runs/r1.rst`): a designed clock
  structure (block plan, Clocks), a buffer beside each clock pin, scan
  chains ordered by clock leaf and half the SRAM hold margin. To rebuild it:
  `git checkout 0905db8`, then `make signoff`.
- Release 1.0 is commit `bd6fbba` (run P9, `runs/p9.rst`). To rebuild it:
  `git checkout bd6fbba`, then `make signoff`.
- Commits after `bc319a5` change records, documents and the extra-DRC
  stand-in only.

![Layout of release 1.2 (run R2), 6_final.gds](doc/rim_layout_r2.png)

Release 1.2's GDS (run R2), 4,672.32 x 1,179.36 um, eight SRAMs along the
long edges (`flow/layout_picture.py`, platform layer colours). Release 1.1's
is `doc/rim_layout_d2.png`, release 1.0's `doc/rim_layout.png`.

![Clock network of release 1.2 (run D4, rebuilt by R2)](doc/rim_clock_d4.png)

Release 1.2's `clk` network (`make clock-picture` on run D4, which R2
rebuilt): registers coloured by their tap, black behind a clock gate on a
feed, grey for `ring_clk`, the trunk in red from driver to load, macros
hatched. Release 1.1's has the same trunk, taps and feeds:
`doc/rim_clock.png`.

## Targets and results

Release 1.0 is run P8 at `bcb5ab7`, rebuilt exactly by P9 at `bd6fbba`
(`runs/signoff_release.txt`, `runs/signoff_p9.txt`). Release 1.1 is run R1
at `0905db8` (`runs/signoff_r1.txt`, `runs/signoff_release_r1.txt`), which
rebuilt run D2 exactly. Release 1.2 is run R2 at `bc319a5`
(`runs/signoff_r2.txt`, `runs/signoff_release_r2.txt`), which rebuilt run
D4 exactly.

| Target (Statement of Work) | Limit | Release 1.0 | Release 1.1 (R1) | Release 1.2 (R2) | Source |
|---|---|---|---|---|---|
| Bursts removed per chirp, sustained | 1 per chirp | 10 of 10 (bench `workload`); 200 of 200 (`make long`) | same RTL | same RTL | sign-off bench; `make long` |
| Engine cycles per chirp | <= 3,680 | 3,421 (bench), 3,422 (200 chirps) | 3,421 | 3,421 | same |
| Latency of every sample | exactly 7,360 cycles | min 7,360, max 7,360 | same | same | same |
| Outputs against the reference model | bit for bit | 12 of 12 bench runs | 12 of 12 | 12 of 12 | sign-off bench |
| Resets at the 120 ns minimum, across both handshakes and both release orders | model's outputs | pass; bad inputs fail (`make resets-selftest`) | pass | pass | sign-off bench |
| Line and branch coverage | >= 90% | 98.8% lines, 98.2% branches | same | same | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 18 of 20; survivors killed or proved unobservable | same | same | sign-off mutants |
| Gate-level simulation, synthesised and final netlist | every run | 24 of 24 | 24 of 24 | 24 of 24 | sign-off gatesim |
| Synthesised logic cells | <= 96,000 (1.5 x 64,000) | 85,940 | 85,940 | 85,940 | sign-off size |
| Die area (frozen outline) | <= 5,510,348 um2 | 5,510,347 um2 | same | same | sign-off goals |
| Core clock 115 MHz, slow corner, extracted | setup slack >= 0 | +0.167 ns (func); shift +3.525 ns | +0.342 ns (func); shift +2.970 ns | +0.256 ns (func); shift +3.008 ns | sign-off slack |
| Hold, every mode and corner | >= 0 | +0.073 ns (fast); +0.248 ns at slow | +0.079 ns (fast); +0.278 ns at slow | +0.063 ns (fast); +0.248 ns at slow | sign-off slack |
| Port budgets, port registers near the clock mean | 3.5 ns; 3% or 500 ps | met; within 0.168 ns at slow | met; within 0.220 ns at slow | met; within 0.235 ns at slow | sign-off clocks; `make measure` |
| Static IR drop | <= 3% per rail | 0.089% (1.07 mV) | 0.096% (1.15 mV) | 0.092% (1.11 mV) | sign-off ir |
| Power, workload | report | 106.76 mW, clock 50.85 | 113.39 mW, clock 57.89 | 88.49 mW, clock 33.22 | sign-off power |
| DRC main rules, LVS, antennas, routing | clean | 0 markers, LVS 11 of 11, antennas pass, 0 router violations | the same | the same | sign-off drc, lvs, antenna, routing |

The clock structure's own aims (issue for release 1.1, block plan, Clocks),
at slow in func with sign-off's extraction of the final layout:

| Aim | Release 1.0 | D1 | D2 = release 1.1 (R1) | D3 | D4 = release 1.2 (R2) | Met in release 1.1 | Met in release 1.2 |
|---|---|---|---|---|---|---|---|
| `clk` mean insertion <= 2.4 ns | 2.997 | 2.319 | 2.436 | 2.469 | 2.449 | no, by 36 ps | no, by 49 ps |
| `clk` spread <= 0.40 ns | 0.680 | 0.745 | 0.484 | 0.402 | 0.402 | no | no, by 2 ps |
| SRAM clock lead as planned (>= 0.3 ns ahead of the mean) | 0.24 to 0.44 | 0.38 to 0.70 | 0.36 to 0.67 | 0.33 to 0.67 | 0.32 to 0.68 | yes | yes |
| Port registers within 3% of the period (0.261 ns) | 0.168 | 0.270 | 0.220 | 0.236 | 0.235 | yes | yes |
| Clock network power below 50.85 mW | 50.85 | 57.70 | 57.89 | 33.13 | 33.22 | no | yes |
| Tree cells, clock wire (`make clock-census`) | 4,217, 460,694 um | 5,148, 418,129 um | 5,172, 419,199 um | 4,005, 415,436 um | 4,005, 415,475 um | report | report |
| `ring_clk` no worse than 1.164 ns mean, 0.223 ns spread | 1.164, 0.223 | 1.185, 0.216 | 1.175, 0.215 | 1.198, 0.261 | 1.179, 0.213 | mean 11 ps later (pin buffer) | mean 15 ps later (pin buffer) |
| Clock pins <= 20 fF, slow Liberty | 147, 182 fF | - | 17.9, 17.9 fF | 17.8, 18.2 fF | 17.8, 18.2 fF | yes | yes |
| Hold delay cells <= 2,600 (`make hold-cells`) | 3,774 | 1,701 | 1,256 | 1,261 | 1,249 | yes | yes |
| Setup at slow >= +0.167 ns, hold met | +0.167 | +0.229 | +0.342 | +0.208 | +0.256 | yes | yes |

Four routed attempts were made (D1 to D4); the aims that releases 1.1 and
1.2 miss, their best figures and causes are in the open items below. R2
rebuilt D4's figures from a clean checkout.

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
| P10 | study: `make signoff` at `b16490b`, a commit never merged, from P8's placement: clock port buffers, scan order by leaf | every check passes but rebuilt (release 1.0's views); clock pins 18 fF; 2,601 hold cells; setup +0.110 ns; cannot be rebuilt from the repository | `runs/p10.rst` |
| T1 to T13 | clock-tree stage on release 1.0's placement, one change at a time | trunk and taps, gate moves, pads, feeds; T11 to T13 on clock power | `runs/t_clock.rst` |
| D1 | `make signoff` at `8033838` from P8's placement: trunk, taps, gates at the taps | every check passes but rebuilt; mean 2.319 ns, spread 0.745 ns; clock 57.70 mW; 1,701 hold cells; strict antenna deck 10 markers at one clock gate | `runs/d1.rst` |
| D2 | `make signoff` at `8d15cbb` from P8's placement: D1 with feeds for deep gates | every check passes but rebuilt; mean 2.436 ns, spread 0.484 ns; clock 57.89 mW; 1,256 hold cells; views committed as the 1.1 candidate | `runs/d2.rst` |
| T14 | clock-tree stage at `b477c7b` | deep gates grouped by own insertion on 11 feeds; clock power 49.5 mW at the tree | `runs/t_clock.rst` |
| D3 | `make signoff` at `b477c7b` from P8's placement: leaf buffers, no dummy loads, feeds by own insertion | every sign-off check passes but rebuilt; mean 2.469 ns, spread 0.402 ns; clock 33.13 mW, total 88.40 mW; `ring_clk` 1.198, 0.261 ns; strict antenna deck 8 markers at one buffer input | `runs/d3.rst` |
| R1 | `make signoff` from a clean checkout at `0905db8` (release 1.1) | 3 h 13 min; SIGNOFF PASS, 30 checks, every own check passes; D2 rebuilt exactly; `--release` SIGNOFF PASS, 31 checks | `runs/r1.rst` |
| Extra DRC | release 1.1's GDS: sign-off's drc with the extra rules twice, alone (`make drc-extra`), the kit's deck in deep mode (`make drc-extra-deep`), sign-off's two unfinished parts with every operation logged, the kit's deck in tiled mode (`make drc-extra-tiled`), then flat on windows (`make drc-extra-windows`) | on the whole die none ended: stopped after 3 h 19 min, 1 h 21 min, 3 h 54 min and 1 h 18 min; on windows, ended in 22 min with 47 M2.d markers, all at removed SRAM pins | `runs/r1.rst` |
| T15 | clock-tree stage at `be10aa2` | a second tree-builder call for `ring_clk` fails in one session; its 70 buffers swapped to sg13g2_buf_16 instead | `runs/t_clock.rst` |
| D4 | `make signoff` at `be10aa2` from P8's placement: D3 with `ring_clk` at sg13g2_buf_16, first antenna round always | 2 h 20 min from the tree; all but rebuilt and a busy-script mutants start pass (mutants alone: pass); clock 33.22 mW; spread 0.402 ns; strict antenna 0 markers; views committed | `runs/d4.rst` |
| R2 | `make signoff` from a clean checkout at `bc319a5` (release 1.2) | 2 h 27 min; every own check passes; SIGNOFF PASS 29 checks, lock not applicable (no locked folder beside the clone); `make signoff-final` with it: SIGNOFF PASS, 30 checks; D4 rebuilt exactly; `--release` SIGNOFF PASS, 31 checks | `runs/r2.rst` |

`runs/runs.csv` has the figures of every stage of every run.

## Checks of the project's own

Each was run inside `make signoff` of runs P9 (release 1.0), R1 (release
1.1) and R2 (release 1.2), on the final database, except where the table
says otherwise. R1's results equal D2's, R2's equal D4's.

| Check | Command | Release 1.0 (P9) | Release 1.1 (R1) | Release 1.2 (R2) |
|---|---|---|---|---|
| Hand-off views against flat timing, tolerance 0.060 ns | `make views-check` | pass: 0.032 ns | pass: 0.037 ns (`res_dat[88]` setup, slow) | pass: 0.035 ns (`res_dat[88]` setup, slow) |
| Scan chain flush, 8 chains in shift mode | `make scan-flush` | pass: 0 mismatches | pass: chains 0-6 of 1,886 flops, chain 7 of 630, 0 mismatches | pass: 0 mismatches, all 8 chains |
| Four-state reset check | `make xcheck` | pass | pass: no X or Z over 29,247 core cycles (RTL) | pass |
| Strict antenna deck (a diode counts only once joined) | `make antenna-strict` | pass: 0 markers | pass: 0 markers (D1: 10 markers at one clock gate) | pass: 0 markers |
| Layout measurements | `make measure` | `runs/measure_p8.txt` | `runs/measure_d2.txt` | `runs/measure_d4.txt` (R2 equal) |
| Clock network census | `make clock-census` | 4,217 cells, 460,694 um (run on P8 by hand) | 5,172 cells, 419,199 um, as `runs/clock_census_d2.txt` | 4,005 cells, 415,475 um, as `runs/clock_census_d4.txt` |
| Hold delay cells by load | `make hold-cells` | `runs/hold_cells_p8.txt` | 1,256 cells, as `runs/hold_cells_d2.txt` | 1,249 cells, as `runs/hold_cells_d4.txt` |
| Floorplan, pins and scan on the placed database | `make floorplan-check` (CI) | 47 of 47 | placement unchanged | placement unchanged |
| Mutant survivors | `make survivors` (CI) | fill_mask killed from concrete power-up values and by the four-state check; p1_clr and s_left proved unobservable | same RTL | same RTL |
| Kit's extra DRC rules, kit's deep mode | `make drc-extra-deep` | not run | not ended after 3 h 54 min on release 1.1's GDS, stopped | not run |
| Kit's extra DRC rules, tiled mode | `make drc-extra-tiled` | not run | not ended after 1 h 18 min on release 1.1's GDS, stopped | not run |
| Kit's extra DRC rules, flat on windows, SRAMs removed | `make drc-extra-windows` | not run | fails: ended in 21 min 43 s on release 1.1's GDS, 47 M2.d markers, all at removed SRAM pins | fails: ended in 23 min (beside CI), 57 M2.d markers, all touching removed SRAM outlines |
| Clock gating | `make clockgate` | `doc/clock_gates.rst`: 5,337 of 13,843 flops behind 80 gates, 8,506 ungated in 39 groups with their reasons | same RTL | same RTL |

The census and hold-cell targets joined `make signoff`'s own checks after
D2 started: on D2 they were run by hand on its final database, and in R1
inside `make signoff`.

Each check has been seen to fail on a bad input: `make views-check-selftest`,
`scan-flush-selftest`, `resets-selftest`, `survivors-selftest`,
`long-selftest`, the floorplan check on P6's placement, the antenna deck
on P6's GDS (12 markers), `make clock-census` on a placed database (79
unrouted clock nets), `make clockgate` with a group row removed, and `make
drc-extra-deep-selftest`, `drc-extra-tiled-selftest` and
`drc-extra-windows-selftest` (one NWell cell 0.50 um wide placed every
25 um, some on tile or window edges: NW.a markers at all 11 places, in the
cell once in deep mode, DRC FAIL; all three in CI; the windows test also
fails on the first cutting script, 4 places of 11).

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
  P9 at release 1.0, 3 h 13 min for R1 at release 1.1, 2 h 27 min for R2 at
  release 1.2 (R1 ran beside another run). P7 rebuilt P6f, P9 rebuilt P8, R1
  rebuilt D2 and R2 rebuilt D4 exactly.
- Release 1.1 (`0905db8`): SIGNOFF PASS from a clean checkout (R1), every own
  check passing, views recommitted and held by rebuilt, `--release` SIGNOFF
  PASS with the record written.
- Release 1.2 (`bc319a5`): every own check passing from a clean checkout
  (R2), SIGNOFF PASS with the lock compared on R2's database, views held by
  rebuilt, `--release` SIGNOFF PASS with the record written
  (`runs/signoff.csv`). Clock network 33.22 mW against release 1.0's
  50.85.
- Hand-off views (`make views`): LEF and Liberty at slow and fast committed in
  `views/`, release 1.2's from D4, rebuilt by R2 (release 1.1's, from D2, are
  at `0905db8`, release 1.0's at `bd6fbba`), and held to the rebuilt ones by sign-off; hand-off SDC per mode and corner, netlist, SPEF
  and GDS are built. The views check passes.
- Release 1.1's clock structure: trunk, taps, feeds and pads found by query
  (`flow/clock_trunk.tcl`, `flow/clock_gates.tcl`, `flow/clock_balance.tcl`),
  reviewed before the first routed run (design review C-1 to C-9), a buffer
  beside each clock pin (17.9 fF), scan order by clock leaf, 1,256 hold
  cells against 3,774, setup +0.342 ns.
- The clock-gate table with every ungated group and its reason
  (`doc/clock_gates.rst`, written by `make clockgate`).
- Metal fill and density are left to the SoC (`doc/integration.rst`).

Open:
- Release 1.1 misses three clock aims after three routed attempts (D1, D2,
  D3); release 1.2, the fourth (D4, rebuilt by R2), meets the power aim and
  misses two (`runs/d1.rst` to `runs/d4.rst`):
  - mean insertion: 2.436 ns in release 1.1 and 2.449 ns in release 1.2, against
    2.4 ns. Best: 2.319 ns in D1, whose gated branches were then 0.35 ns
    late. The pads that balance the taps only add delay, so the mean follows
    the latest tap (`clk_tap_2_1`, 1,207 registers), and D4's sg13g2_buf_4
    leaf buffers are slower than sg13g2_buf_16.
  - spread: 0.484 ns in release 1.1, 0.402 ns in D3 and release 1.2, against 0.40 ns,
    with deep gates grouped on feeds by their own insertion.
  - clock network power: 57.89 mW in release 1.1 (the tree builder's 1,227
    dummy loads and sg13g2_buf_16 everywhere) against 50.85 mW; release 1.2
    meets it
    at 33.22 mW, without dummy loads and with sg13g2_buf_4 leaves on `clk`.
  - `ring_clk`'s mean is 11 ps (release 1.1) and 15 ps (release 1.2) later than
    release 1.0's, the pin buffer's delay; its spread is better in both.
- The strict antenna deck passed on D2 = release 1.1 and on D4 (0 markers)
  but found 10 markers on D1 at one clock gate's CLK input
  (`u_east/u_det1/u_win_cg`), which the flow had moved up its tap's tree onto
  a longer net, and 8 on D3 at one buffer input; sign-off's antenna check
  passed on all four. D4's first antenna round, which repairs to 30% below
  the limit whatever OpenROAD's check says, added no diode, so it is not
  shown to cure such a net; no diode is put beside moved clock gates.
- The kit's extra DRC rules are left out of `signoff/rim.toml`
  (`decks.extra_rules = false`). On the whole die they ended in none of
  three ways, and on windows of it they ended with 47 markers, all on
  release 1.1's GDS (`runs/r1.rst`, Extra DRC rules):
  - `make drc-extra`, sign-off's drc check with a copy that differs only
    there, alone on the machine: stopped twice, after 3 h 19 min and
    1 h 21 min. Seven of its nine deck parts ended with 0 markers; extra0
    (181 front-end rules) and extra4 (LU.c, LU.c1) ran on, flat on one core
    each. With every operation logged, extra0 held for 39 min in Act.c and
    extra4 in one interacting step of LU.c1; with tiles, extra4 ended in
    16 min with 0 markers.
  - `make drc-extra-deep`, the kit's deck unchanged in the kit's deep mode
    on 8 threads: stopped after 3 h 54 min, one worker busy in one check.
  - `make drc-extra-tiled`, the kit's deck with its rules unchanged in
    KLayout's tiled mode (100 um tiles, 30 um borders, 8 threads), alone:
    stopped after 1 h 18 min at 28 GB, 22 min into one flat check that the
    deck's own helper runs outside the tiles on one core (a stack sample
    showed it).
  - `make drc-extra-windows`, the kit's deck unchanged, flat on one thread,
    on 64 windows of 300 um with 30 um margins, eight at a time, the SRAMs
    removed as sign-off's black boxes: all 64 ended in 21 min 43 s (at most
    0.97 GB a window), every window running all 292 rules. Its check fails
    on 47 markers, all M2.d (Metal2 minimum area) on router stubs that
    reach into a 2P SRAM's outline at its pins; the one read against the
    full GDS merges there with the SRAM's own Metal2 pin, so it comes from
    removing the macro, and the other 46 were not read one by one. No other
    rule has a marker (`runs/drc_extra_windows_r11.txt`).
  So outside the SRAMs the extra rules find nothing on release 1.1's GDS but
  the 47 stubs at removed SRAM pins; the check stays failing until a
  stand-in keeps the SRAMs' pin shapes. On release 1.2's GDS (R2) the same
  ran to the end in 23 min beside a CI run: 57 M2.d markers, all touching
  a removed SRAM's outline, no other rule (`runs/drc_extra_windows_r12.txt`,
  not read one by one). Density rules are not run (no fill).
- Design review C-5 (scan hops across tap seams) and C-7 (no single row of
  taps) are left as they are.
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

## Use

The test command, as CI runs it:

    bash .ci/run

It installs pytest, runs the model's unit tests, checks that the committed
bench vectors are reproduced by the model, then side by side (`make -j4 ci`)
the sign-off groups lock, design and bench, coverage and mutants, the
two-lane test, the four-state check and the survivors check, and the flow through global
placement with the floorplan and scan check, the early sign-off check and
the scan flush on the placed netlist, and the self-tests of the three
extra-DRC stand-ins (24 minutes on this machine, in a run on a clean clone of
`9795e31` beside eight KLayout runs).

The whole sign-off from a clean checkout is `make signoff`. Other targets:
`make vectors bench lanes2 xcheck resets-selftest survivors long clockgate`, `make
synth floorplan place cts route final`, `make eco`, `make eco-antenna`, `make
paths`, `make measure`, `make scan-flush`, `make antenna-strict`, `make
views`, `make views-check`, `make hold-cells`, `make clock-census`, `make
clock-picture`, `make drc-extra`, `make drc-extra-deep`, `make drc-extra-tiled`, `make
drc-extra-windows`, `make scan-order-study`.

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
