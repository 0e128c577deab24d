#!/usr/bin/env bash
# Bad inputs for the reset tests of tb/rim_tb.sv: each run must end in BENCH FAIL,
# and the unchanged vectors must pass.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${RESETS_BUILD:-build/verif/resets}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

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

# BAD VECTOR SETS
# Each case copies a test's vectors and changes one line with a Python expression.
python3 - "$out" <<'PY'
import os, shutil, sys
out = sys.argv[1]


# cfg words 8 on: cycle, fall_ps, low_ps, hold of each listed reset
def low_ps(n):
    return 8 + 4 * n + 2


def late(word):
    return "%08x" % (int(word, 16) + 8695)


def flip(word):
    return word[:-1] + "%x" % (int(word[-1], 16) ^ 1)


def first_after(lines, n):
    cfg = [l for l in open("tb/vectors/reset_commit_cfg.hex") if not l.startswith("//")]
    cycle = int(cfg[8 + 4 * n], 16)
    return next(i for i, l in enumerate(lines) if int(l[16:24], 16) > cycle)


cases = {
    # first residual of the first chirp after the fifth reset, one bit of channel 0 inverted
    "commit_exp": ("reset_commit", "exp", lambda lines: first_after(lines, 5), flip),
    # fifth reset released one clk period late: the sample in its first cycle falls in reset
    "commit_release": ("reset_commit", "cfg", lambda lines: low_ps(5), late),
    "status_exp": ("reset_status", "exp", lambda lines: len(lines) // 2, flip),
    # reset of the ring-first case by one edge released one clk period late
    "status_release": ("reset_status", "cfg", lambda lines: len(lines) - 6, late),
    # ring-first case with the stopped clk: clk runs on, so the core domain leaves reset first
    "status_order": ("reset_status", "cfg", lambda lines: len(lines) - 9, lambda w: "80000000"),
}

for case, (test, kind, pick, change) in cases.items():
    folder = os.path.join(out, case)
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir("tb/vectors"):
        if name.startswith(test + "_"):
            shutil.copy(os.path.join("tb/vectors", name), folder)
    path = os.path.join(folder, "%s_%s.hex" % (test, kind))
    head, *lines = open(path).read().splitlines()
    i = pick(lines)
    print("%s: %s_%s.hex line %d, %s to %s" % (case, test, kind, i + 2, lines[i], change(lines[i])))
    lines[i] = change(lines[i])
    open(path, "w").write("\n".join([head] + lines) + "\n")
PY

# RUNS
fail=0
run() {
  local case=$1 test=$2 vecdir=$3 want=$4
  "$out/obj/Vrim_tb" +test="$test" +vecdir="$vecdir" +period_ns=8.695 > "$out/$case.log" 2>&1 || true
  local got
  got=$(grep -E '^BENCH (PASS|FAIL)' "$out/$case.log" | tail -1 || true)
  echo "$case: ${got:-no verdict} (expected $want)"
  grep -m 3 -E '^(MISMATCH|RING MISMATCH|VECTOR ERROR|ASSERTION)' "$out/$case.log" || true
  [ "$got" = "$want" ] || fail=1
}

run good_commit reset_commit tb/vectors "BENCH PASS"
run good_status reset_status tb/vectors "BENCH PASS"
run commit_exp reset_commit "$out/commit_exp" "BENCH FAIL"
run commit_release reset_commit "$out/commit_release" "BENCH FAIL"
run status_exp reset_status "$out/status_exp" "BENCH FAIL"
run status_release reset_status "$out/status_release" "BENCH FAIL"
run status_order reset_status "$out/status_order" "BENCH FAIL"

if [ $fail -eq 0 ]; then echo "SELFTEST PASS"; else echo "SELFTEST FAIL"; exit 1; fi
