#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

views=$(realpath -ms "${VIEWS_DIR:-build/flow/views}")
out=$(realpath -ms "${VIEWS_CHECK_DIR:-build/views_check}")
corners="slow fast"
mode=check
case "${1:-}" in
  "") ;;
  --selftest) mode=selftest ;;
  *) echo "usage: $0 [--selftest]" >&2; exit 2 ;;
esac
: "${FLOW_HOME:?FLOW_HOME must name OpenROAD-flow-scripts}"

for file in rim.v rim.lef $(for c in $corners; do echo rim_$c.lib rim_$c.spef; done); do
  [ -f "$views/$file" ] || { echo "no $views/$file"; echo "VIEWS FAIL"; exit 1; }
done
mkdir -p "$out"

python3 tests/views/views_check.py prepare --limits signoff/rim.limits.toml \
  --config signoff/rim.toml --netlist "$views/rim.v" --out "$out"

# BAD INPUT
# One output arc 20% slower in the slow Liberty; the comparison must fail on it
if [ "$mode" = selftest ]; then
  python3 tests/views/views_check.py scale --liberty "$views/rim_slow.lib" \
    --pin 'res_dat[0]' --factor 1.2 --out "$out/rim_slow_bad.lib"
fi

# TIMING
# Flat first: it writes the constraints that the model session reads
for corner in $corners; do
  lib=$views/rim_$corner.lib
  if [ "$mode" = selftest ] && [ "$corner" = slow ]; then
    lib=$out/rim_slow_bad.lib
  fi
  for side in flat model; do
    start=$EPOCHREALTIME
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
      WORK_HOME="$out/work" RIM_ROOT="$root" run RUN_SCRIPT="$root/tests/views/timing.tcl" \
      RUN_LOG_NAME_STEM=views_check_${side}_$corner CHECK_SIDE=$side CHECK_CORNER=$corner \
      CHECK_VIEWS="$views" CHECK_DIR="$out" CHECK_LIB="$lib" > "$out/${side}_$corner.log" 2>&1 \
      || { tail -n 20 "$out/${side}_$corner.log"; echo "VIEWS FAIL"; exit 1; }
    echo "TIME $side $corner $(python3 -c "print(f'{$EPOCHREALTIME - $start:.0f}')") s"
  done
done

# COMPARISON
status=0
python3 tests/views/views_check.py compare --netlist "$views/rim.v" --lef "$views/rim.lef" \
  --dir "$out" --corners "${corners// /,}" | tee "$out/compare.txt" || status=$?
if [ "$mode" = selftest ]; then
  if [ "$status" -ne 0 ] && grep -q '^slow: largest difference .*(res_dat\[0\] ' "$out/compare.txt"; then
    echo "SELFTEST PASS: the scaled arc fails the comparison"
    exit 0
  fi
  echo "SELFTEST FAIL: the scaled arc passed"
  exit 1
fi
exit $status
