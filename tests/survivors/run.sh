#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${SURVIVORS_BUILD:-build/survivors}
table=${SURVIVORS_TABLE:-tests/survivors/survivors.txt}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

for tool in python3 timeout yosys sby yosys-smtbmc yices-smt2 iverilog vvp; do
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

# BASELINE
if grep -qE '^[^#[:space:]]+[[:space:]]+xcheck[[:space:]]' "$table"; then
  python3 tests/survivors/mutate.py "$out/baseline" - - > /dev/null
  xcheck "$out/baseline"
  if [[ $verdict != PASS ]]; then
    echo "survivors: the four-state check fails on the unmodified RTL, see $out/baseline/xcheck.log"
    exit 1
  fi
  echo "baseline    xcheck passes on the unmodified RTL (${summary#SUMMARY xcheck: })"
fi

# SURVIVORS
open=0
while read -r name route module register depth file line; do
  [[ -z $name || $name == \#* ]] && continue
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  start=$SECONDS
  if ! python3 tests/survivors/mutate.py "$dir" "$file" "$line" > "$dir/mutate.log" 2>&1; then
    echo "$name  OPEN: mutant not built ($(tail -1 "$dir/mutate.log"))"
    open=$((open + 1))
    continue
  fi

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
          open=$((open + 1))
          ;;
        *)
          echo "$name  OPEN: four-state check did not finish, see $dir/xcheck.log"
          open=$((open + 1))
          ;;
      esac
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
          open=$((open + 1))
          ;;
        *)
          echo "$name  OPEN: proof undecided ($status at depth $depth, base case to step $(reached "$dir")), ${took} s"
          open=$((open + 1))
          ;;
      esac
      ;;
    *)
      echo "$name  OPEN: unknown route $route"
      open=$((open + 1))
      ;;
  esac
done < "$table"

if [[ $open -ne 0 ]]; then
  echo "survivors: $open left open"
  exit 1
fi
echo "survivors: none left open"
