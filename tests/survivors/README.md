# Mutant survivors

The sign-off mutation campaign leaves three mutants alive. Each deletes the
reset of one register, so that the register keeps its value through reset and
leaves reset with whatever it held at power-up. We settle each one either with
the four-state reset check (`tb/run_xcheck.sh`) or with a formal proof that the
block's outputs cannot tell the mutant from the original.

| Survivor | Line deleted | Module | Route | Result |
|---|---|---|---|---|
| fill_mask | `rim_rawport.sv:69` fill_mask_q | rim_rawport (u_west, u_east) | four-state check | killed: 1077 X/Z values, 3908 residual mismatches |
| p1_clr | `rim_cmac.sv:253` p1_clr_q | rim_cmac | proof | unobservable, k-induction depth 8 |
| s_left | `rim_eng.sv:798` s_left_q | rim_eng | proof | unobservable, k-induction depth 8, one lemma |

The campaign names the line of the `always_ff` header (61, 244 and 794). The
table gives the deleted line itself.

## Use

    bash tests/survivors/run.sh
    bash tests/survivors/selftest.sh

`run.sh` reads `survivors.txt`, rebuilds every mutant under `build/survivors/`
and prints one line per survivor: KILLED by xcheck, PROVED unobservable or
OPEN with the reason. It exits non-zero if any survivor is left open. A step
that does not finish, a missing tool, a model that does not build and an
undecided proof all count as open. Every four-state run is preceded by one on
the unmodified RTL, which must pass. The whole run takes about 2 min.

`selftest.sh` gives run.sh two bad inputs, the unmodified RTL on the
four-state route and a mutant without the reset of res_vld_q in rim_cmac on the
proof route. Both must come out OPEN.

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

- The fill_mask kill is a four-state result. With fill_mask_q given a power-up
  value of 8'h01, 8'h80, 8'haa or 8'hfe instead of X, the same bench passes
  with no mismatch. A stale request bit makes the fill buffer write one slot a
  class early. From the RTL this changes a residual only next to a blanked
  region, and the bench does not compare residuals within 16 samples of a
  burst.
- The proof route on rim_rawport fails in step 2 (req_q is 8'h80 in the mutant,
  8'h00 in gold). A miter of two free-running rim_rawport copies with outputs
  compared fails in step 6 on eng_busy. Both were run by hand with free inputs,
  which rim_seq and rim_eng would not produce right after reset.
- The proofs use yices through yosys-smtbmc only.
- The same model proves the reset of p1_vld_q in rim_cmac redundant. It was
  run once by hand and is not in the table.
