#!/usr/bin/env bash
# Usage: route_check_bad.sh
# The whole-die check must fail on a real violation that an ECO leaves. This
# copies the final database into build/route-check-bad, adds one M3 wire of a
# new net 9 nm beside another net's wire (flow/scripts/route_check_bad.tcl),
# runs make route-check on the copy over the tiles around it, and passes only
# when that check fails and marks the new wire.
set -euo pipefail
results=${FLOW_RESULTS:?FLOW_RESULTS is not set}
scratch=$(pwd)/build/route-check-bad
bad_results=$scratch/flow/results/asap7/meagre_wot/base
for file in 6_final.odb 6_final.sdc; do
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

# The check over the tiles that meet a 4 um box around the wire
within="$(awk -v a="$x1" -v b="$y1" -v c="$x2" -v d="$y2" 'BEGIN { print a - 2, b - 2, c + 2, d + 2 }')"
status=0
ROUTE_CHECK_BOX_UM="$within" make --no-print-directory route-check FLOW_WORK="$scratch/flow" \
  > "$scratch/route-check.log" 2>&1 || status=$?
grep -E 'FLW-098[5-7]|^marked' "$scratch/route-check.log" || true
if (( status == 0 )); then
  echo "route-check-bad: FAILED: the check passed with the bad wire in place" >&2
  exit 1
fi
if ! grep -q '^marked .*eco_bad_wire' "$scratch/route-check.log"; then
  tail -20 "$scratch/route-check.log"
  echo "route-check-bad: FAILED: the check failed, but not on the bad wire" >&2
  exit 1
fi
echo "route-check-bad: passed: make route-check fails on the wire that the ECO left"
