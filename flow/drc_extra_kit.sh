#!/usr/bin/env bash
# flow/drc_extra_kit.sh GDS OUT_DIR MODE [TOPCELL] [WINDOW_UM]
# The kit's extra-rule deck on 8 threads, in the kit's deep mode (MODE deep),
# in KLayout's tiled mode (MODE tiled: 100 um tiles, 30 um borders), or flat
# on windows of the die without its SRAMs, eight at a time (MODE windows:
# 300 um windows, 30 um margins)
set -euo pipefail
gds=$1
out=$(realpath -m "$2")
mode=$3
top=${4:-rim}
window=${5:-300}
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
  windows)
    py=${PYTHON_EXE:-python3}
    here=$(dirname "$0")
    start=$(date +%s)
    "$py" "$here/drc_extra_windows.py" cut "$gds" "$top" "$out" "$window" 30 || fail "cutting failed"
    export deck out
    cut -f1 "$out/windows.tsv" | xargs -P 8 -I{} bash -c '/usr/bin/time -v -o "$out/$1.time" klayout -b -r "$deck" \
      -rd input="$out/$1.gds" -rd topcell="$1" -rd report="$out/$1.lyrdb" -rd log="$out/$1.log" \
      -rd run_mode=flat -rd threads=1 -rd no_recommended=false > "$out/$1.out" 2>&1' _ {} || true
    echo "drc-extra-windows: klayout took $(( $(date +%s) - start )) s, at most $(cat "$out"/*.time | awk '/Maximum resident/ {print $NF}' | sort -n | tail -n 1) kB in one window"
    "$py" "$here/drc_extra_windows.py" count "$out"
    exit $? ;;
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
