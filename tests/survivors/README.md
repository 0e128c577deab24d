# Mutant survivors

The sign-off mutation campaign leaves three mutants alive. Each deletes the
reset of one register, so that the register keeps its value through reset and
leaves reset with whatever it held at power-up. We settle each one with the
top-level bench started from concrete power-up values, with the four-state
reset check (`tb/run_xcheck.sh`) or with a formal proof that the block's
outputs cannot tell the mutant from the original.

| Survivor | Line deleted | Module | Route | Result |
|---|---|---|---|---|
| fill_mask | `rim_rawport.sv:69` fill_mask_q | rim_rawport (u_west, u_east) | concrete | killed: test powerup, up to 28 mismatches (Caveats) |
| | | | four-state check | killed: 1077 X/Z values, 3908 residual mismatches |
| p1_clr | `rim_cmac.sv:253` p1_clr_q | rim_cmac | proof | unobservable, k-induction depth 8 |
| s_left | `rim_eng.sv:798` s_left_q | rim_eng | proof | unobservable, k-induction depth 8, one lemma |

The campaign names the line of the `always_ff` header (61, 244 and 794). The
table gives the deleted line itself.

## Use

    bash tests/survivors/run.sh
    bash tests/survivors/selftest.sh

`run.sh` reads `survivors.txt`, rebuilds every mutant under `build/survivors/`
and prints one line per survivor and route: KILLED by concrete or xcheck,
PROVED unobservable or OPEN with the reason. A survivor with several routes must
be settled by each of them. It exits non-zero if any survivor is left open. A
step that does not finish, a missing tool, a model or bench that does not build
and an undecided proof all count as open. The concrete and four-state routes
are first run on the unmodified RTL, which must pass. The whole run takes about
3 min.

`selftest.sh` gives run.sh bad inputs, the unmodified RTL on the concrete and
four-state routes and a mutant without the reset of res_vld_q in rim_cmac on
the proof route. Every result must come out OPEN. It takes about 2 min.

## Concrete route

`tb/rim_tb.sv` is built with Verilator under a small top level that run.sh
writes (`powerup_tb.sv`). It sets the survivor's register in each instance in
rim at time 0, before the bench's first reset. The bench then runs test
powerup, which `gen_powerup.py` writes with the model's vector generator. The
runs are:

- one per value 8'h01, 8'h80, 8'haa and 8'hfe, with the rest of the design at zero
- one per seed 1, 2 and 3, with the whole design at Verilator's random values
  (`+verilator+rand+reset+2`)

A mutant is killed when every run ends with its SUMMARY line and at least one
ends in BENCH FAIL. On the unmodified RTL every run must pass, and so must the
twelve bench tests from random values with seed 1. Failed RTL assertions are
counted but do not stop a run (`+verilator+error+limit`), so that the kill
rests on the residuals.

The test follows from how a stale fill_mask_q acts. Only edge e3, the first
after the core leaves reset, samples it, through `req_vec = req_q | fill_mask_q`.
Set bits that run without a gap from bit 0 are written one per cycle from e3
on, as zeros to raw set A from address 0 up, and the first chirp overwrites
them. Every other bit
stays in req_q. In the first chirp after reset, each sample in such a slot is
then written as soon as the sample before it, with the class that zero_q holds
for the slot, which is that of the sample eight earlier. The chirp end requests
its last eight samples together and clears the bit. Samples 0 to 7 are never
zeroed at fill, so the residuals differ only where the class changes within
the first chirp, at the edges of a later burst or at start + 140 of a long
candidate. Test powerup has a candidate removed by the engine (samples 174 to
236) and two later bursts zeroed at fill (294 to 336 and 394 to 451), so that
every slot from 1 to 7 meets such a change (`gen_powerup.py` checks this). None
of the twelve bench tests has one in a first chirp.

## Four-state route

The mutant copy of `rtl/*.sv` is passed to `tb/run_xcheck.sh` through
XCHECK_RTL, in the order of `design.json`. The register starts at X and stays
X through reset. A mutant is killed when the bench ends in BENCH FAIL with its
SUMMARY line.

## Proof route

Yosys builds two flattened copies of the module, gold from `rtl/` and the
mutant, and a miter with shared inputs. `miter_top.py` adds the top level:

- clk toggles in every step and rst_n is low in the first step, free after it
- every register except the mutated one is cut, and both copies read the gold
  register, so the mutant's own registers hold the next state it computed
- each output and each mutant register is asserted equal to gold, the registers
  from the second step on
- the mutated register has no initial value in either copy

If these assertions hold in every reachable state, the mutant runs in step
with gold from any common power-up state, so its outputs never differ. Because
the mutant never computes on a state of its own, logic such as the Booth
multipliers of rim_cmac appears once for both copies and k-induction closes in
seconds. On a plain miter of two free-running rim_cmac copies, the induction
step at depth 2 was still running after 30 min.

The model has these simplifications, all applied to both copies alike:

- the clock gate cell is `tests/models/sg13g2_slgcp_1.v`, and its latch is not
  cut, because its power-up value is only settled once clk has been low
- the kit SRAM is removed and its read data is a free input shared by both
  copies, which is exact while the macro input registers agree, and they are
  compared
- undefined values, such as a read past the end of an array, are zero
- assertions of the RTL are left out (`--ignore-assertions`)

The module inputs are free in every step, so a proof at module level also holds
inside rim.

For s_left the induction needs one lemma (`s_left.lemma`): the two copies of
s_left_q can differ only outside PH_FIT, PH_AMP and PH_SUB, because PH_FIT is
entered only with fin, which loads s_left_q. The lemma is asserted and proved
with the rest. Without it the induction fails at depth 8.

## Caveats

- fill_mask on the concrete route, test powerup (a mismatch is one output
  cycle, with all four channels wrong because both raw ports hold the value):

  | Power-up state | Mismatches |
  |---|---|
  | fill_mask_q = 8'h01 | 0 |
  | fill_mask_q = 8'h80 | 4 |
  | fill_mask_q = 8'haa | 16 |
  | fill_mask_q = 8'hfe | 28 |
  | random, seeds 1, 2 and 3 | 20, 24 and 20 |

  With 8'h80 the first two are sample 295, which leaves as received instead of
  zero, and sample 343, which leaves as zero instead of as received. By the
  analysis above, 8'h01 and every other value whose set bits run from bit 0
  (8'h03, 8'h07 and so on to 8'hff) cannot be seen at the outputs.
- Run once by hand on the mutant's bench with 8'hfe, the twelve bench tests
  pass with no mismatch, while RTL assertions of rim_rawport fail in each of
  them. With Verilator's default
  error limit the first failed assertion stops the run at core cycle 0.
- The four-state bench passes with the concrete values above. It has no class
  change in a first chirp and does not compare residuals within 16 samples of
  a burst.
- The concrete route runs on Verilator only, on the RTL.
- The proof route on rim_rawport fails in step 2 (req_q is 8'h80 in the mutant,
  8'h00 in gold). A miter of two free-running rim_rawport copies with outputs
  compared fails in step 6 on eng_busy. Both were run by hand with free inputs,
  which rim_seq and rim_eng would not produce right after reset.
- The proofs use yices through yosys-smtbmc only.
- The same model proves the reset of p1_vld_q in rim_cmac redundant. It was
  run once by hand and is not in the table.
