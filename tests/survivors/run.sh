#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${SURVIVORS_BUILD:-build/survivors}
table=${SURVIVORS_TABLE:-tests/survivors/survivors.txt}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

for tool in python3 timeout yosys sby yosys-smtbmc yices-smt2 iverilog vvp verilator; do
  command -v "$tool" > /dev/null || { echo "survivors: $tool not found"; exit 2; }
done
[[ -f $table ]] || { echo "survivors: no table $table"; exit 2; }

# design.json order, in another folder
files_in() {
  python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f.split("/")[-1] for f in json.load(open("design.json"))["files"]))' "$1"
}

# FOUR-STATE CHECK
# Runs tb/run_xcheck.sh on a folder. Leaves its SUMMARY line in $summary and
# its verdict in $verdict: PASS, FAIL, or NONE when the bench did not finish.
xcheck() {
  local dir=$1 last
  XCHECK_RTL="$(files_in "$dir")" XCHECK_BUILD="$dir/xcheck" \
    timeout 900 bash tb/run_xcheck.sh > "$dir/xcheck.log" 2>&1 || true
  summary=$(grep -m1 '^SUMMARY xcheck: ' "$dir/xcheck.log" || true)
  last=$(grep -v '^\s*$' "$dir/xcheck.log" | grep -v '\$finish called' | tail -1 || true)
  verdict=NONE
  if [[ -n $summary && $last == "BENCH PASS" ]]; then
    verdict=PASS
  elif [[ -n $summary && $last == "BENCH FAIL" ]]; then
    verdict=FAIL
  fi
}

# CONCRETE POWER-UP
# rim_tb on Verilator with test powerup (gen_powerup.py). In a value run the register of every
# concrete line is set in each of its instances in rim before the first reset, and the rest of the
# design starts at zero. In a seed run the whole design starts from Verilator's random values.
# Failed RTL assertions are counted but do not stop a run, so that a kill rests on the outputs.
powerup_values="01 80 aa fe"
powerup_seeds="1 2 3"
powerup_vectors=$out/powerup_vectors

# top level around rim_tb that sets the registers from +powerup=HEX
powerup_top() {
  local file=$1 module register instance
  {
    echo "module rim_powerup_tb;"
    echo "  rim_tb tb ();"
    echo "  logic [63:0] value;"
    echo "  initial begin"
    echo "    if (\$value\$plusargs(\"powerup=%h\", value)) begin"
    while read -r module register; do
      for instance in $(grep -oE "^\s*$module\s+u_\w+" rtl/rim.sv | awk '{print $2}'); do
        echo "      tb.dut.$instance.$register = value;"
        echo "      \$display(\"rim_powerup_tb: $instance.$register = %0h\", tb.dut.$instance.$register);"
      done
    done < <(awk '$2 ~ /(^|,)concrete(,|$)/ {print $3, $4}' "$table" | sort -u)
    echo "    end"
    echo "  end"
    echo "endmodule"
  } > "$file"
  grep -q 'tb\.dut\.' "$file"
}

# Builds the bench on a folder into $1/bench
bench_build() {
  local dir=$1 kit=$PDK_ROOT/ihp-sg13g2/libs.ref
  rm -rf "$dir/bench"
  mkdir -p "$dir/bench"
  timeout 900 verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module rim_powerup_tb -Mdir "$dir/bench" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tests/models/sg13g2_slgcp_1.v $(files_in "$dir") tb/rim_tb.sv "$out/powerup_tb.sv" \
    > "$dir/bench.log" 2>&1 && [[ -x $dir/bench/Vrim_powerup_tb ]]
}

# One run of the bench. Leaves PASS, FAIL or NONE (no usable SUMMARY) in $verdict, the count of
# cycles with a residual mismatch in $mismatches and of RTL assertion failures in $asserts.
bench_run() {
  local dir=$1 test=$2 vectors=$3 log=$4
  shift 4
  timeout 300 "$dir/bench/Vrim_powerup_tb" +test="$test" +vecdir="$vectors" \
    +verilator+error+limit+1000000 "$@" > "$log" 2>&1 || true
  local summary
  summary=$(grep -m1 -E '^SUMMARY test .* outputs checked .*, 0 vector errors$' "$log" || true)
  mismatches=$(sed -E 's/.*residuals\), ([0-9]+) mismatches.*/\1/' <<< "$summary")
  asserts=$(grep -c 'Assertion failed in ' "$log" || true)
  verdict=NONE
  if [[ -n $summary ]] && grep -qx 'BENCH PASS' "$log"; then
    verdict=PASS
  elif [[ -n $summary ]] && grep -qx 'BENCH FAIL' "$log"; then
    verdict=FAIL
  fi
}

# Value and seed runs of test powerup on a folder. Leaves the number of runs that did not
# finish in $unfinished, that failed in $failed, the mismatches of each in $counts and the
# RTL assertion failures of all in $asserts_all.
powerup_runs() {
  local dir=$1 value seed
  unfinished=0
  failed=0
  counts=""
  asserts_all=0
  mkdir -p "$dir/runs"
  for value in $powerup_values; do
    bench_run "$dir" powerup "$powerup_vectors" "$dir/runs/value_$value.log" +powerup="$value"
    powerup_tally "$value"
  done
  for seed in $powerup_seeds; do
    bench_run "$dir" powerup "$powerup_vectors" "$dir/runs/seed_$seed.log" \
      +verilator+rand+reset+2 +verilator+seed+"$seed"
    powerup_tally "seed $seed"
  done
}

powerup_tally() {
  case $verdict in
    PASS) counts="$counts, $1: 0" ;;
    FAIL) counts="$counts, $1: $mismatches"; failed=$((failed + 1)) ;;
    *)    counts="$counts, $1: no result"; unfinished=$((unfinished + 1)) ;;
  esac
  asserts_all=$((asserts_all + asserts))
}

# PROOF MODEL
# Gold and mutant of one module, both flattened. Every register except the
# mutated one is cut, so that both copies read the gold state. Clock gate
# latches are not cut, because their power-up value is only settled once clk
# has been low. The kit SRAM is removed and its read data shared, which is
# exact while its input registers agree, and they are compared. Undefined
# values, such as a read past the end of an array, are zero in both copies.
model() {
  local dir=$1 module=$2 register=$3
  local kit="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  local copy
  {
    for copy in gold gate; do
      if [[ $copy == gold ]]; then rtl=$(files_in rtl); else rtl=$(files_in "$dir"); fi
      echo "read_verilog -lib -DFUNCTIONAL $kit"
      echo "read_verilog tests/models/sg13g2_slgcp_1.v"
      echo "read_slang --top $module --ignore-assertions --compat=vcs $rtl"
      echo "hierarchy -top $module"
      echo "proc"
      echo "flatten"
      echo "rename $module $copy"
      [[ $copy == gold ]] && echo "design -stash gold"
    done
    echo "design -copy-from gold gold"
    echo "setattr -mod -unset top gold gate"
    echo "expose -dff -cut -sep __ gold/w:* gold/w:$register %d gold/t:\$dlatch %co1 %d gate/w:* gate/w:$register %d gate/t:\$dlatch %co1 %d"
    echo "expose -cut -sep __shared_ gold/t:RM_IHPSG13_* %co1 w:* %i gate/t:RM_IHPSG13_* %co1 w:* %i"
    echo "delete gold/t:RM_IHPSG13_* gate/t:RM_IHPSG13_*"
    echo "setundef -zero gold gate"
    echo "miter -equiv -flatten -make_outputs gold gate miter"
    echo "expose miter/w:gold.$register miter/w:gate.$register"
    echo "write_rtlil $dir/proof/miter.il"
    echo "write_json $dir/proof/miter.json"
  } > "$dir/model.ys"
  rm -rf "$dir/proof"
  mkdir -p "$dir/proof"
  timeout 600 yosys -q -l "$dir/model.log" "$dir/model.ys" > /dev/null 2>&1
}

# PROOF
# k-induction on the miter. Leaves PASS, FAIL, UNKNOWN, TIMEOUT or ERROR in $status.
prove() {
  local dir=$1 name=$2 module=$3 register=$4 depth=$5
  local lemma=()
  status="ERROR in the model, see $dir/model.log"
  model "$dir" "$module" "$register" || return 0
  [[ -f tests/survivors/$name.lemma ]] && lemma=(tests/survivors/$name.lemma)
  status="ERROR in the top level, see $dir/top.log"
  python3 tests/survivors/miter_top.py "$dir/proof/miter.json" "$register" "$dir/proof/top.sv" "${lemma[@]}" \
    > "$dir/top.log" 2>&1 || return 0
  cat > "$dir/proof.sby" <<EOF
[options]
mode prove
depth $depth
multiclock on
timeout 900

[engines]
smtbmc yices

[script]
read_rtlil miter.il
read_verilog -formal -sv top.sv
hierarchy -top top
proc
flatten
setundef -undriven -anyseq
opt_clean

[files]
$dir/proof/miter.il
$dir/proof/top.sv
EOF
  timeout 1000 sby -f -d "$dir/sby" "$dir/proof.sby" > "$dir/sby.log" 2>&1 || true
  status=$(awk 'NR == 1 {print $1}' "$dir/sby/status" 2>/dev/null || true)
  [[ -n $status ]] || status="ERROR in sby, see $dir/sby.log"
}

# last step of the base case that was checked
reached() {
  grep -oE 'basecase: .*assertions in step [0-9]+' "$1/sby/logfile.txt" 2>/dev/null | tail -1 | grep -oE '[0-9]+$' || echo none
}

# signal of the first failed assertion, from the comments of top.sv
failed() {
  local where wire
  where=$(grep -m1 -oE 'Assert failed in top: top.sv:[0-9]+' "$1/sby/logfile.txt" | grep -oE '[0-9]+$' || true)
  [[ -n $where ]] || { echo "an unknown check"; return; }
  wire=$(sed -n "${where}p" "$1/proof/top.sv" | grep -oE '(gold_out|gold_state)_[0-9]+' | head -1 || true)
  [[ -n $wire ]] || { echo "the lemma"; return; }
  grep -m1 -E "\] $wire;" "$1/proof/top.sv" | sed 's#.*// ##'
}

# routes named in the table
has_route() {
  awk -v route="$1" '$1 !~ /^#/ && NF { n = split($2, r, ","); for (i = 1; i <= n; i++) if (r[i] == route) found = 1 } END { exit !found }' "$table"
}

# BASELINE
if has_route xcheck; then
  python3 tests/survivors/mutate.py "$out/baseline" - - > /dev/null
  xcheck "$out/baseline"
  if [[ $verdict != PASS ]]; then
    echo "survivors: the four-state check fails on the unmodified RTL, see $out/baseline/xcheck.log"
    exit 1
  fi
  echo "baseline    xcheck passes on the unmodified RTL (${summary#SUMMARY xcheck: })"
fi

if has_route concrete; then
  start=$SECONDS
  if ! python3 tests/survivors/gen_powerup.py --out "$powerup_vectors" > "$out/powerup_vectors.log" 2>&1; then
    echo "survivors: test powerup not generated, see $out/powerup_vectors.log"
    exit 1
  fi
  if ! powerup_top "$out/powerup_tb.sv"; then
    echo "survivors: no instance in rim of a module with a concrete route"
    exit 1
  fi
  python3 tests/survivors/mutate.py "$out/baseline" - - > /dev/null
  if ! bench_build "$out/baseline"; then
    echo "survivors: the bench does not build on the unmodified RTL, see $out/baseline/bench.log"
    exit 1
  fi
  powerup_runs "$out/baseline"

  # every bench test once from a random power-up state
  tests=$(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
  for test in $tests; do
    bench_run "$out/baseline" "$test" tb/vectors "$out/baseline/runs/bench_$test.log" \
      +verilator+rand+reset+2 +verilator+seed+1
    powerup_tally "$test"
  done
  if [[ $failed -ne 0 || $unfinished -ne 0 || $asserts_all -ne 0 ]]; then
    echo "survivors: the concrete runs fail on the unmodified RTL (${counts#, }; $asserts_all RTL assertion failures), see $out/baseline/runs"
    exit 1
  fi
  echo "baseline    concrete passes on the unmodified RTL (test powerup with values $powerup_values and seeds $powerup_seeds, $(wc -w <<< "$tests") bench tests with seed 1: 0 mismatches, 0 RTL assertion failures), $((SECONDS - start)) s"
fi

# SURVIVORS
# A survivor with several routes must be settled by each of them.
open=0
while read -r name routes module register depth file line; do
  [[ -z $name || $name == \#* ]] && continue
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! python3 tests/survivors/mutate.py "$dir" "$file" "$line" > "$dir/mutate.log" 2>&1; then
    echo "$name  OPEN: mutant not built ($(tail -1 "$dir/mutate.log"))"
    open=$((open + 1))
    continue
  fi

  left=0
  for route in ${routes//,/ }; do
    start=$SECONDS
    case $route in
      xcheck)
        xcheck "$dir"
        took=$((SECONDS - start))
        case $verdict in
          FAIL)
            echo "$name  KILLED by xcheck: ${summary#SUMMARY xcheck: }, ${took} s"
            ;;
          PASS)
            echo "$name  OPEN: four-state check passes (${summary#SUMMARY xcheck: }), ${took} s"
            left=1
            ;;
          *)
            echo "$name  OPEN: four-state check did not finish, see $dir/xcheck.log"
            left=1
            ;;
        esac
        ;;
      concrete)
        if ! bench_build "$dir"; then
          echo "$name  OPEN: the bench does not build on the mutant, see $dir/bench.log"
          left=1
          continue
        fi
        powerup_runs "$dir"
        took=$((SECONDS - start))
        if [[ $unfinished -ne 0 ]]; then
          echo "$name  OPEN: concrete runs did not all finish (${counts#, }), see $dir/runs"
          left=1
        elif [[ $failed -eq 0 ]]; then
          echo "$name  OPEN: concrete runs pass (test powerup, mismatches per run ${counts#, }), ${took} s"
          left=1
        else
          echo "$name  KILLED by concrete: test powerup, mismatches per run ${counts#, }, $asserts_all RTL assertion failures, ${took} s"
        fi
        ;;
      proof)
        prove "$dir" "$name" "$module" "$register" "$depth"
        took=$((SECONDS - start))
        case $status in
          PASS)
            echo "$name  PROVED unobservable: $module outputs equal, k-induction depth $depth steps ($((depth / 2)) clk cycles), ${took} s"
            ;;
          FAIL)
            echo "$name  OPEN: counterexample, $(failed "$dir") differs in step $(reached "$dir"), ${took} s"
            left=1
            ;;
          *)
            echo "$name  OPEN: proof undecided ($status at depth $depth, base case to step $(reached "$dir")), ${took} s"
            left=1
            ;;
        esac
        ;;
      *)
        echo "$name  OPEN: unknown route $route"
        left=1
        ;;
    esac
  done
  open=$((open + left))
done < "$table"

if [[ $open -ne 0 ]]; then
  echo "survivors: $open left open"
  exit 1
fi
echo "survivors: none left open"
