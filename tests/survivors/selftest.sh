#!/usr/bin/env bash
# Bad inputs for tests/survivors/run.sh: no case may be reported KILLED or
# PROVED on any of its routes, and the run must fail.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/survivors/selftest
rm -rf "$out"
mkdir -p "$out"

# BAD TABLE
# unchanged: the unmodified RTL on the four-state and the concrete route
# res_vld: no reset on the register behind the res_vld output of rim_cmac
cat > "$out/table.txt" <<'TABLE'
unchanged   xcheck,concrete  rim_rawport  fill_mask_q  -      rim_rawport.sv  -
res_vld     proof            rim_cmac     res_vld_q    8      rim_cmac.sv     res_vld_q <= 1'b0;
TABLE

rc=0
SURVIVORS_TABLE="$out/table.txt" SURVIVORS_BUILD="$out" bash tests/survivors/run.sh > "$out/run.log" 2>&1 || rc=$?
cat "$out/run.log"

# VERDICT
# one result line per route, each of them OPEN
fail=0
[[ $rc -ne 0 ]] || { echo "selftest: run.sh exited 0 on bad inputs"; fail=1; }
for want in unchanged:2 res_vld:1; do
  name=${want%:*}
  lines=$(grep -E "^$name +(KILLED|PROVED|OPEN)" "$out/run.log" || true)
  count=$(grep -c . <<< "$lines" || true)
  if [[ $count -ne ${want#*:} ]]; then
    echo "selftest: $count result lines for $name, expected ${want#*:}"
    fail=1
  elif grep -qv "^$name  OPEN: " <<< "$lines"; then
    echo "selftest: $name not reported OPEN on every route"
    fail=1
  fi
done
grep -q '^unchanged  OPEN: concrete runs pass' "$out/run.log" || { echo "selftest: no concrete result for unchanged"; fail=1; }
if [[ $fail -ne 0 ]]; then
  echo "SELFTEST FAIL"
  exit 1
fi
echo "SELFTEST PASS"
