#!/usr/bin/env bash
# A GDS with one NWell 0.50 um wide (rule NW.a: 0.62) must end in DRC FAIL with an NW.a marker
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/drc_extra_selftest
mkdir -p "$out"
"${PYTHON_EXE:-python3}" - "$out/bad.gds" <<'PY'
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad")
top.shapes(layout.layer(31, 0)).insert(db.Box(0, 0, 500, 5000))
layout.write(sys.argv[1])
PY
if bash flow/drc_extra_deep.sh "$out/bad.gds" "$out/run" bad > "$out/run.txt" 2>&1; then
  cat "$out/run.txt"; echo "drc-extra-deep selftest: the bad GDS passed"; exit 1
fi
cat "$out/run.txt"
grep -q '^rule NW.a: 1 markers$' "$out/run.txt" || { echo "drc-extra-deep selftest: no NW.a marker"; exit 1; }
echo "drc-extra-deep selftest: pass (the bad GDS failed on NW.a)"
