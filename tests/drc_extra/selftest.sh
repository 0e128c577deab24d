#!/usr/bin/env bash
# tests/drc_extra/selftest.sh MODE
# A GDS with one NWell cell 0.50 um wide (rule NW.a: 0.62) placed every 25 um
# across 250 um, some on tile or window edges (100 um windows), must end in DRC FAIL with
# NW.a markers at all 11 (tiled mode reports a shape on a tile edge once for
# each tile; deep mode reports the cell once)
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
nwell = layout.create_cell("nwell")
nwell.shapes(layout.layer(31, 0)).insert(db.Box(-250, 0, 250, 10000))
for x in range(0, 250001, 25000):
    top.insert(db.CellInstArray(nwell.cell_index(), db.Trans(x, 0)))
layout.write(sys.argv[1])
PY
if bash flow/drc_extra_kit.sh "$out/bad.gds" "$out/run" "$mode" bad 100 > "$out/run.txt" 2>&1; then
  cat "$out/run.txt"; echo "drc-extra-$mode selftest: the bad GDS passed"; exit 1
fi
cat "$out/run.txt"
grep -q '^rule NW.a: [0-9]* markers$' "$out/run.txt" || { echo "drc-extra-$mode selftest: no NW.a marker"; exit 1; }
if [[ $mode == windows ]]; then
  places=$(sed -n 's/^windows: .* markers at \([0-9]*\) places, .*$/\1/p' "$out/run.txt")
else
  places=$(grep -o 'edge-pair: ([^<]*' "$out/run/extra.lyrdb" | sort -u | wc -l)
fi
# deep mode reports the marker once, in the NWell cell
want=11
[[ $mode == deep ]] && want=1
[[ $places -eq $want ]] || { echo "drc-extra-$mode selftest: markers at $places places, not $want"; exit 1; }
echo "drc-extra-$mode selftest: pass (the bad GDS failed with NW.a markers at $want places)"
