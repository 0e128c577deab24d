#!/usr/bin/env bash
# Four-state reset check of rim on Icarus Verilog with the kit SRAM and cell models (bench tb/rim_xcheck_tb.sv).
#
# Icarus 13 cannot read rim_pkg (unpacked array parameters, named struct patterns) nor concurrent
# assertions with implication, so by default the RTL is first elaborated by Yosys read_slang, the
# synthesis front end, and written as Verilog with every register and memory kept, uninitialised.
# Parallel multiplexers are written as ?: trees (pmuxtree), so that an X select gives X and not the
# casez default, and bit-wise multiplexers as gates (bwmuxmap), which Icarus has no model of.
#   XCHECK_FRONT=direct   compile the RTL sources with Icarus as they are
#   XCHECK_RTL="a.sv b.sv" RTL files (default: "files" of design.json, else rtl/*.sv)
#   XCHECK_DEFINES="RIM_LANES_2"   defines for the RTL
#   XCHECK_BUILD=DIR      build folder (default build/xcheck)
set -euo pipefail
cd "$(dirname "$0")/.."

out=${XCHECK_BUILD:-build/xcheck}
front=${XCHECK_FRONT:-elab}
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

# RTL FILES
if [[ -n ${XCHECK_RTL:-} ]]; then
  rtl=$XCHECK_RTL
else
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("files") or []))' 2>/dev/null || true)
  [[ -n $rtl ]] || rtl="rtl/rim_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/rim_pkg.sv$' | tr '\n' ' ')"
fi
defs=""
for d in ${XCHECK_DEFINES:-}; do defs="$defs -D$d"; done

# KIT MODELS the RTL instantiates
kit=$(sed 's://.*$::' $rtl | grep -ohE '\b(RM_IHPSG13_[A-Za-z0-9_]+|sg13g2_[a-z0-9_]+)\b' | sort -u || true)
models=""
for m in $kit; do
  case $m in
    RM_IHPSG13_1P_*) models="$models $sram_dir/$m.v $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ;;
    RM_IHPSG13_2P_*) models="$models $sram_dir/$m.v $sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" ;;
    sg13g2_*)        models="$models $cell_dir/sg13g2_stdcell.v $cell_dir/sg13g2_udp.v" ;;
  esac
done
models=$(echo $models | tr ' ' '\n' | awk 'NF && !seen[$0]++' | tr '\n' ' ')

# ELABORATION
if [[ $front == elab ]]; then
  # Port-only stubs of the kit modules, so that read_slang keeps them as instances.
  python3 - "$out/kit_stubs.sv" $kit $models <<'PY'
import re, sys
out, names, files = sys.argv[1], [a for a in sys.argv[2:] if not a.endswith(".v")], [a for a in sys.argv[2:] if a.endswith(".v")]
text = "\n".join(open(f, errors="replace").read() for f in files)
stubs = []
for name in names:
    body = re.search(rf"\bmodule\s+{name}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not body:
        continue
    ports = []
    for way, rng, items in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([\w\s,]+);", body[2], re.M):
        ports += [f"{way} wire {rng} {item.strip()}" for item in items.split(",") if item.strip()]
    stubs.append(f"(* blackbox *) module {name} ({', '.join(ports)}); endmodule\n")
open(out, "w").write("".join(stubs))
PY
  yosys -q -l "$out/elab.log" -p "read_slang --top rim --single-unit --keep-hierarchy --compat=vcs --timescale 1ns/1ps \
      --ignore-assertions --ignore-timing $defs $rtl $out/kit_stubs.sv; hierarchy -top rim; proc; memory_collect; \
      pmuxtree; bwmuxmap; write_verilog -noattr $out/rim_elab.v" > /dev/null
  design="$out/rim_elab.v"
else
  design="$rtl"
fi

# SIMULATION
rm -f "$out/rim_xcheck.vvp"
iverilog -g2012 -DFUNCTIONAL $defs -s rim_xcheck_tb -o "$out/rim_xcheck.vvp" $design $models tb/rim_xcheck_tb.sv \
  2>&1 | grep -v 'sorry: ifnone with an edge-sensitive path' || true
[[ -f $out/rim_xcheck.vvp ]] || { echo "BENCH FAIL: rim_xcheck_tb does not build"; exit 1; }
vvp -n "$out/rim_xcheck.vvp" | tee "$out/rim_xcheck.log"
[[ $(grep -v '^\s*$' "$out/rim_xcheck.log" | grep -v '\$finish called' | tail -1) == "BENCH PASS" ]]
