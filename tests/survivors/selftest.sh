#!/usr/bin/env bash
# Bad inputs for tests/survivors/run.sh: neither case may be reported KILLED or
# PROVED, and the run must fail.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/survivors/selftest
rm -rf "$out"
mkdir -p "$out"

# BAD TABLE
# unchanged: the four-state check on the unmodified RTL
# res_vld: no reset on the register behind the res_vld output of rim_cmac
cat > "$out/table.txt" <<'TABLE'
unchanged   xcheck  rim_rawport  -            -      rim_rawport.sv  -
res_vld     proof   rim_cmac     res_vld_q    8      rim_cmac.sv     res_vld_q <= 1'b0;
TABLE

rc=0
SURVIVORS_TABLE="$out/table.txt" SURVIVORS_BUILD="$out" bash tests/survivors/run.sh > "$out/run.log" 2>&1 || rc=$?
cat "$out/run.log"

# VERDICT
fail=0
[[ $rc -ne 0 ]] || { echo "selftest: run.sh exited 0 on bad inputs"; fail=1; }
for name in unchanged res_vld; do
  line=$(grep -E "^$name +(KILLED|PROVED|OPEN)" "$out/run.log" || true)
  if [[ -z $line ]]; then
    echo "selftest: no result line for $name"
    fail=1
  elif [[ $line != "$name  OPEN: "* ]]; then
    echo "selftest: $name not reported OPEN"
    fail=1
  fi
done
if [[ $fail -ne 0 ]]; then
  echo "SELFTEST FAIL"
  exit 1
fi
echo "SELFTEST PASS"
