#!/usr/bin/env bash
# Usage: route_check_bad.sh
# The whole-die check must fail on a real violation that an ECO leaves. This
# copies the final database and GDS into build/route-check-bad, adds one M3
# wire of a new net 9 nm beside another net's wire (flow/scripts/route_check_bad.tcl
# in the database, the same box in the GDS), runs make route-check on the copy
# over the tiles around it, and passes only when that check fails and the
# judge counts a mark on the new wire.
set -euo pipefail
results=${FLOW_RESULTS:?FLOW_RESULTS is not set}
python=${PYTHON_EXE:-/opt/eda/bin/python}
scratch=$(pwd)/build/route-check-bad
bad_results=$scratch/flow/results/asap7/meagre_wot/base
for file in 6_final.odb 6_final.sdc 6_final.gds; do
  [[ -s $results/$file ]] || { echo "route-check-bad: FAILED: no $results/$file" >&2; exit 1; }
done
rm -rf "$scratch"
mkdir -p "$bad_results" "$scratch/flow/reports/asap7/meagre_wot/base" "$scratch/flow/logs/asap7/meagre_wot/base"
cp "$results/6_final.odb" "$results/6_final.sdc" "$bad_results/"

BAD_ODB=$bad_results/6_final.odb BAD_WIRE=$scratch/wire.txt \
  openroad -no_init -exit flow/scripts/route_check_bad.tcl > "$scratch/wire.log" 2>&1 \
  || { cat "$scratch/wire.log"; echo "route-check-bad: FAILED: the wire was not added" >&2; exit 1; }
read -r layer x1 y1 x2 y2 victim < "$scratch/wire.txt"
grep '^route_check_bad:' "$scratch/wire.log"

"$python" - "$results/6_final.gds" "$bad_results/6_final.gds" "$x1" "$y1" "$x2" "$y2" <<'PY'
import sys
import klayout.db as db
source, target, *box = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
top.shapes(layout.layer(30, 0)).insert(db.DBox(*map(float, box)))
layout.write(target)
PY

# The check over the tiles that meet a 4 um box around the wire
margin=2
within="$(awk -v a="$x1" -v b="$y1" -v c="$x2" -v d="$y2" -v m=$margin 'BEGIN { print a - m, b - m, c + m, d + m }')"
status=0
ROUTE_CHECK_BOX_UM="$within" make --no-print-directory route-check FLOW_WORK="$scratch/flow" \
  > "$scratch/route-check.log" 2>&1 || status=$?
grep -E 'FLW-0985|^counted|marks \(' "$scratch/route-check.log" || true
if (( status == 0 )); then
  echo "route-check-bad: FAILED: the check passed with the bad wire in place" >&2
  exit 1
fi
if ! grep -q '^counted .*eco_bad_wire' "$scratch/route-check.log"; then
  tail -20 "$scratch/route-check.log"
  echo "route-check-bad: FAILED: the check failed, but not on the bad wire" >&2
  exit 1
fi
echo "route-check-bad: passed: make route-check fails on the wire that the ECO left"
