#!/usr/bin/env bash
# Two-lane build (rim_pkg with RIM_LANES_2): model vectors at two lanes, the
# top-level bench on the RTL built for two lanes. Ends with BENCH PASS only if
# every run passes.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${LANES2_BUILD:-build/lanes2}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
tests=(workload spacing lengths)
mkdir -p "$out/vectors"

python3 model/gen_vectors.py --lanes 2 --quiet --out "$out/vectors" "${tests[@]}"

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DRIM_LANES_2 --x-initial unique --x-assign unique \
  --top-module rim_tb -Mdir "$out/obj" -Irtl \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tests/models/sg13g2_slgcp_1.v \
  $(cat rtl/files.f) tb/rim_tb.sv > "$out/build.log" 2>&1

fail=0
for t in "${tests[@]}"; do
  "$out/obj/Vrim_tb" +test="$t" +vecdir="$out/vectors" +period_ns=8.695 > "$out/$t.log" 2>&1 || true
  verdict=$(tail -n 20 "$out/$t.log" | grep -E '^BENCH (PASS|FAIL)' | tail -1 || true)
  grep -E '^SUMMARY|^FIGURE' "$out/$t.log" || true
  echo "lanes2 $t: ${verdict:-no verdict}"
  [ "$verdict" = "BENCH PASS" ] || fail=1
done

if [ $fail -eq 0 ]; then echo "BENCH PASS"; else echo "BENCH FAIL"; exit 1; fi
