#!/usr/bin/env bash
# flow/drc_extra_kit.sh GDS OUT_DIR MODE [TOPCELL]
# The kit's extra-rule deck on 8 threads, in the kit's deep mode (MODE deep)
# or in KLayout's tiled mode (MODE tiled: 100 um tiles, 30 um borders)
set -euo pipefail
gds=$1
out=$(realpath -m "$2")
mode=$3
top=${4:-rim}
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
fail() { echo "drc-extra-$mode: $1"; echo "DRC FAIL"; exit 1; }
[[ -f $gds ]] || fail "no GDS $gds"
[[ -f $deck ]] || fail "no kit deck $deck"
rm -rf "$out"
mkdir -p "$out"

# Tiled: the deck's rules unchanged, its run mode followed by tiles.
# Borders exceed the deck's longest rule distance outside pads (LU.a, 20 um).
case $mode in
  deep)
    run_deck=$deck
    run_mode=deep ;;
  tiled)
    run_deck=$out/tiled.drc
    run_mode=flat
    sed 's/^setup_run_mode(\$run_mode)$/&\ntiles(100.um)\ntile_borders(30.um)\nverbose(true)/' "$deck" > "$run_deck"
    [[ $(grep -c '^tiles(100.um)$' "$run_deck") -eq 1 ]] || fail "run mode line not found once in the kit deck" ;;
  *)
    fail "unknown mode $mode" ;;
esac

start=$(date +%s)
/usr/bin/time -v -o "$out/time.txt" klayout -b -r "$run_deck" -rd input="$(realpath "$gds")" -rd topcell="$top" \
  -rd report="$out/extra.lyrdb" -rd log="$out/extra.log" -rd run_mode=$run_mode -rd threads=8 \
  -rd no_recommended=false > "$out/klayout.out" 2>&1 || { tail -20 "$out/klayout.out"; fail "klayout failed"; }
echo "drc-extra-$mode: klayout took $(( $(date +%s) - start )) s, at most $(awk '/Maximum resident/ {print $NF}' "$out/time.txt") kB"

# The deck's own total must be printed and agree with the report
rules=$(grep -c '^Rule .*error(s)$' "$out/klayout.out" || true)
total=$(sed -n 's/^Number of DRC errors for maximum rule set: \([0-9]*\)$/\1/p' "$out/klayout.out")
[[ $rules -gt 0 && -n $total ]] || fail "no rule lines or no total in the deck's output"
echo "drc-extra-$mode: $rules rules run, deck total $total markers"
grep '^Rule .*: [1-9][0-9]* error(s)$' "$out/klayout.out" || true
python3 "$(dirname "$0")/lyrdb_count.py" "$out/extra.lyrdb" DRC
[[ $total -eq 0 ]] || fail "the deck counts $total markers"
