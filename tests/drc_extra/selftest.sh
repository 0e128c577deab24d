#!/usr/bin/env bash
# tests/drc_extra/selftest.sh MODE
# A GDS with NWells 0.50 um wide (rule NW.a: 0.62) every 25 um across 250 um,
# some on tile edges, must end in DRC FAIL with NW.a markers at all 11 (tiled
# mode reports a shape on a tile edge once for each tile)
set -euo pipefail
mode=$1
cd "$(dirname "$0")/../.."
out=build/drc_extra_selftest_$mode
mkdir -p "$out"
"${PYTHON_EXE:-python3}" - "$out/bad.gds" <<'PY'
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad")
for x in range(0, 250001, 25000):
    top.shapes(layout.layer(31, 0)).insert(db.Box(x - 250, 0, x + 250, 10000))
layout.write(sys.argv[1])
PY
if bash flow/drc_extra_kit.sh "$out/bad.gds" "$out/run" "$mode" bad > "$out/run.txt" 2>&1; then
  cat "$out/run.txt"; echo "drc-extra-$mode selftest: the bad GDS passed"; exit 1
fi
cat "$out/run.txt"
grep -q '^rule NW.a: [0-9]* markers$' "$out/run.txt" || { echo "drc-extra-$mode selftest: no NW.a marker"; exit 1; }
places=$(grep -o 'edge-pair: ([^<]*' "$out/run/extra.lyrdb" | sort -u | wc -l)
[[ $places -eq 11 ]] || { echo "drc-extra-$mode selftest: markers at $places places, not 11"; exit 1; }
echo "drc-extra-$mode selftest: pass (the bad GDS failed with NW.a markers at all 11 places)"
