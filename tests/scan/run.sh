#!/usr/bin/env bash
# Scan chain flush test on the implemented netlist of rim: shifts a pseudo-random
# pattern through all eight chains of the gate netlist and checks each scan_out bit
# against scan_in delayed by the chain's length in the flow's chain report
# (specification, Test). Ends with BENCH PASS, or BENCH FAIL and exit status 1.
#
#   tests/scan/run.sh              flush test of the netlist
#   tests/scan/run.sh --selftest   cuts one chain in a copy of the netlist; SELFTEST PASS
#                                  only if the bench fails on exactly that chain
#
# Environment (paths relative to the repository root):
#   SCAN_NETLIST  gate netlist      (default build/flow/results/ihp-sg13g2/rim/base/6_final.v)
#   SCAN_ODB      flow database; when set, the netlist is written from it with openroad
#   SCAN_REPORT   chain report      (default build/flow/reports/ihp-sg13g2/rim/base/scan_chains.rpt)
#   SCAN_BUILD    output folder     (default build/scan)
#
# Cell models: the kit's typical Liberty read by Yosys (functions and flops), the
# clock gate sg13g2_slgcp_1 from tests/models, and stubs with outputs low for the
# SRAM macros, which no chain crosses. All generated models go to SCAN_BUILD.
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${SCAN_NETLIST:-build/flow/results/ihp-sg13g2/rim/base/6_final.v}
report=${SCAN_REPORT:-build/flow/reports/ihp-sg13g2/rim/base/scan_chains.rpt}
out=${SCAN_BUILD:-build/scan}
odb=${SCAN_ODB:-}
mode=flush
case "${1:-}" in
  "") ;;
  --selftest) mode=selftest ;;
  *) echo "usage: $0 [--selftest]" >&2; exit 2 ;;
esac

: "${PDK_ROOT:?PDK_ROOT must name the kit}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdlib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib=$kit/sg13g2_sram/lib
helper=tests/scan/scan_chains.py
sim_timeout=600   # wall-clock limit of one simulation, seconds
mkdir -p "$out"

step_start=0
step() { step_start=$EPOCHREALTIME; echo "STEP $1"; }
took() { echo "TIME $1 $(python3 -c "print(f'{$EPOCHREALTIME - $step_start:.1f}')") s"; }

# NETLIST
if [ -n "$odb" ]; then
  step write_netlist
  netlist=$out/netlist.v
  SCAN_ODB_IN=$odb SCAN_NETLIST_OUT=$netlist \
    openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl > "$out/write_netlist.log" 2>&1 \
    || { tail -n 20 "$out/write_netlist.log"; echo "BENCH FAIL"; exit 1; }
  took write_netlist
fi
[ -f "$netlist" ] || { echo "no netlist $netlist"; echo "BENCH FAIL"; exit 1; }
[ -f "$report" ]  || { echo "no chain report $report"; echo "BENCH FAIL"; exit 1; }
plusargs=$(python3 "$helper" plusargs "$report")

if [ "$mode" = selftest ]; then
  step break_netlist
  python3 "$helper" break "$netlist" "$report" "$out/netlist_cut.v" | tee "$out/selftest_cut.txt"
  netlist=$out/netlist_cut.v
  took break_netlist
fi

# CELL MODELS
step cell_models
models=$out/models
mkdir -p "$models"
# Functional models of every cell with a Liberty function; the clock gates have
# none there (sg13g2_slgcp_1 comes from tests/models, sg13g2_lgcp_1 is dont-use).
yosys -q -p "read_liberty -ignore_miss_func $stdlib; write_verilog -noattr $models/sg13g2_cells.v" \
  > "$models/yosys_cells.log" 2>&1 || { cat "$models/yosys_cells.log"; echo "BENCH FAIL"; exit 1; }
sram_models=()
python3 "$helper" cells "$netlist" > "$models/cells_used.txt"
for cell in $(grep '^RM_IHPSG13_' "$models/cells_used.txt"); do
  yosys -q -p "read_liberty -lib $sram_lib/${cell}_typ_1p20V_25C.lib; setattr -mod -unset blackbox =*; \
    setundef -zero -undriven; write_verilog -noattr $models/$cell.v" > "$models/yosys_$cell.log" 2>&1 \
    || { cat "$models/yosys_$cell.log"; echo "BENCH FAIL"; exit 1; }
  sram_models+=("$models/$cell.v")
done
missing=$(grep -v '^RM_IHPSG13_' "$models/cells_used.txt" \
  | grep -vxF -f <(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$models/sg13g2_cells.v" tests/models/sg13g2_slgcp_1.v) || true)
if [ -n "$missing" ]; then
  echo "no model for: $missing"; echo "BENCH FAIL"; exit 1
fi
took cell_models

# BUILD
step build
obj=$out/obj_$mode
# -O1 C++ and two jobs: the netlist has about 100,000 cells and the machine is shared
verilator --binary --timing -j 2 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
  --x-assign fast --x-initial fast \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  --top-module scan_flush_tb -Mdir "$obj" \
  "$models/sg13g2_cells.v" tests/models/sg13g2_slgcp_1.v "${sram_models[@]}" \
  "$netlist" tests/scan/scan_flush_tb.sv > "$out/build_$mode.log" 2>&1 \
  || { tail -n 30 "$out/build_$mode.log"; echo "BENCH FAIL"; exit 1; }
took build

# SIMULATE
step simulate
log=$out/flush_$mode.log
# shellcheck disable=SC2086
timeout "$sim_timeout" "$obj/Vscan_flush_tb" $plusargs > "$log" 2>&1 || true
took simulate
grep -E '^(SETUP|CHAIN|MISMATCH|LENGTH|WATCHDOG|ERROR)' "$log" || true
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)

if [ "$mode" = selftest ]; then
  # The cut chain must fail on its length, one flop short; the other seven must pass.
  read -r _ chain expect < <(grep '^cut ' "$out/selftest_cut.txt")
  cut_ok=0
  grep -qE "^LENGTH chain $chain: report [0-9]+, measured $expect\s*\$" "$log" && cut_ok=1
  others=$(grep -E '^CHAIN ' "$log" | awk -v c="$chain" '$2 != c && $NF != 0' | wc -l)
  listed=$(grep -cE '^CHAIN ' "$log" || true)
  echo "selftest: bench verdict '${verdict:-none}', cut chain $chain measured $expect: $cut_ok, other chains failing: $others"
  if [ "$verdict" = "BENCH FAIL" ] && [ "$cut_ok" -eq 1 ] && [ "$others" -eq 0 ] && [ "$listed" -eq 8 ]; then
    echo "SELFTEST PASS"
  else
    echo "SELFTEST FAIL"; exit 1
  fi
else
  if [ "$verdict" = "BENCH PASS" ]; then echo "BENCH PASS"; else echo "BENCH FAIL"; exit 1; fi
fi
