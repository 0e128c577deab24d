#!/usr/bin/env bash
# Strict antenna check of the block's GDS (own check; sign-off's antenna check
# reads the LEF rules, which carry no SRAM antenna values). The kit's KLayout
# antenna deck counts a protection diode on a net however high the metal that
# joins it; this run's copy of the deck, generated into the build folder and
# never committed, counts a diode only on the layers at which it is already
# joined, layer by layer.
#   flow/antenna_strict.sh GDS OUT_DIR [TOPCELL]
# Ends with ANTENNA PASS (no marker) or ANTENNA FAIL (markers by rule, exit 1).
set -euo pipefail
gds=$1
out=$(realpath -m "$2")
top=${3:-rim}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[[ -f $gds ]] || { echo "antenna: no GDS $gds"; echo "ANTENNA FAIL"; exit 1; }
[[ -f $deck_dir/antenna.drc ]] || { echo "antenna: no kit deck"; echo "ANTENNA FAIL"; exit 1; }
mkdir -p "$out"

# The diode flag is dropped, and each layer's ratio is zero only where a diode
# is on the net as joined so far
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|  script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"
# Each edit must have taken, or the copy is the kit's deck
for pattern in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area' "script_dir = '$deck_dir'"; do
  grep -qF "$pattern" "$out/strict.drc" || { echo "antenna: deck edit failed: $pattern"; echo "ANTENNA FAIL"; exit 1; }
done

# Four threads, fixed, beside the other runs on the machine
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads=4 > "$out/klayout.log" 2>&1 || {
  tail -20 "$out/klayout.log"; echo "antenna: klayout failed"; echo "ANTENNA FAIL"; exit 1; }
echo "antenna: klayout took $(( $(date +%s) - start )) s"
python3 "$(dirname "$0")/lyrdb_count.py" "$out/antenna.lyrdb"
