#!/usr/bin/env bash
# flow/drc_extra_deep.sh GDS OUT_DIR [TOPCELL]
# The kit's extra-rule deck, unchanged, in the kit's default deep mode on 8 threads
set -euo pipefail
gds=$1
out=$(realpath -m "$2")
top=${3:-rim}
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
fail() { echo "drc-extra-deep: $1"; echo "DRC FAIL"; exit 1; }
[[ -f $gds ]] || fail "no GDS $gds"
[[ -f $deck ]] || fail "no kit deck $deck"
rm -rf "$out"
mkdir -p "$out"

start=$(date +%s)
/usr/bin/time -v -o "$out/time.txt" klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd topcell="$top" \
  -rd report="$out/extra.lyrdb" -rd log="$out/extra.log" -rd run_mode=deep -rd threads=8 \
  -rd no_recommended=false > "$out/klayout.out" 2>&1 || { tail -20 "$out/klayout.out"; fail "klayout failed"; }
echo "drc-extra-deep: klayout took $(( $(date +%s) - start )) s, at most $(awk '/Maximum resident/ {print $NF}' "$out/time.txt") kB"

# The deck's own total must be printed and agree with the report
rules=$(grep -c '^Rule .*error(s)$' "$out/klayout.out" || true)
total=$(sed -n 's/^Number of DRC errors for maximum rule set: \([0-9]*\)$/\1/p' "$out/klayout.out")
[[ $rules -gt 0 && -n $total ]] || fail "no rule lines or no total in the deck's output"
echo "drc-extra-deep: $rules rules run, deck total $total markers"
grep '^Rule .*: [1-9][0-9]* error(s)$' "$out/klayout.out" || true
python3 "$(dirname "$0")/lyrdb_count.py" "$out/extra.lyrdb" DRC
[[ $total -eq 0 ]] || fail "the deck counts $total markers"
