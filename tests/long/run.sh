#!/usr/bin/env bash
# Sustained run outside CI: LONG_CHIRPS chirps (default 200) from the model, on the RTL
# with Verilator, through the top-level bench as test 'long'. --selftest runs the
# same with one expected residual changed, which must fail.
set -euo pipefail
cd "$(dirname "$0")/../.."

mode=check
case "${1:-}" in
  "") ;;
  --selftest) mode=selftest ;;
  *) echo "usage: $0 [--selftest]" >&2; exit 2 ;;
esac

out=${LONG_BUILD:-build/verif/long}
chirps=${LONG_CHIRPS:-200}
seed=${LONG_SEED:-2024}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# VECTORS
t0=$(date +%s)
python3 tests/long/gen_long.py --chirps "$chirps" --seed "$seed" --out "$out/vectors" | tee "$out/vectors.log"
t1=$(date +%s)

# BENCH
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module rim_tb -Mdir "$out/obj" -Irtl \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tests/models/sg13g2_slgcp_1.v \
  $(cat rtl/files.f) tb/rim_tb.sv > "$out/build.log" 2>&1
t2=$(date +%s)

# BAD INPUT
# The last digit of one residual word (sample 5,000) is changed
if [ "$mode" = selftest ]; then
  awk 'NR == 5002 { c = substr($0, length($0)); $0 = substr($0, 1, length($0) - 1) (c == "0" ? "1" : "0") } 1' \
    "$out/vectors/long_exp.hex" > "$out/long_exp.bad" && mv "$out/long_exp.bad" "$out/vectors/long_exp.hex"
fi

# RUN
"$out/obj/Vrim_tb" +test=long +vecdir="$out/vectors" +period_ns=8.695 > "$out/long.log" 2>&1 || true
t3=$(date +%s)

grep -E '^(FIGURE|LATENCY|SUMMARY|MISMATCH|RING MISMATCH|VECTOR ERROR|ASSERTION|WATCHDOG)' "$out/long.log" | head -40 || true
removed=$(sed -n 's/^RING read 14 = [0-9a-f]* (\([0-9]*\)).*/\1/p' "$out/long.log" | tail -1)
overrun=$(sed -n 's/^RING read 18 = [0-9a-f]* (\([0-9]*\)).*/\1/p' "$out/long.log" | tail -1)
counted=$(sed -n 's/^RING read 1f = [0-9a-f]* (\([0-9]*\)).*/\1/p' "$out/long.log" | tail -1)
echo "long: bursts removed in ${removed:-?} of ${counted:-?} chirps (REMOVED, CHIRPS), ${overrun:-?} overruns"
echo "long: wall time ${chirps} chirps: vectors $((t1 - t0)) s, build $((t2 - t1)) s, simulation $((t3 - t2)) s"

verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/long.log" | tail -1 || true)
echo "${verdict:-BENCH FAIL (no verdict)}"
if [ "$mode" = selftest ]; then
  if [ "$verdict" = "BENCH FAIL" ] && grep -q '^MISMATCH' "$out/long.log"; then
    echo "SELFTEST PASS: the changed residual fails the run"
    exit 0
  fi
  echo "SELFTEST FAIL: the changed residual passed"
  exit 1
fi
[ "$verdict" = "BENCH PASS" ] && [ "${removed:-x}" = "$chirps" ] && [ "${counted:-x}" = "$chirps" ]
