#!/usr/bin/env bash
# Usage: shift_window.sh ODB OUT_DIR [SPEF]
# With SPEF (a routed database's extraction) the sessions read it; without,
# they estimate parasitics from placement.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
odb=$1
out=$(realpath -m "$2")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
[[ -f $odb ]] || { echo "shift_window: FAILED: no $odb" >&2; exit 1; }
spef=${3:-}
if [[ -n $spef ]]; then
  [[ -f $spef ]] || { echo "shift_window: FAILED: no $spef" >&2; exit 1; }
  spef=$(realpath "$spef")
fi
mkdir -p "$out"

# LIBRARIES
settings=$(make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
  WORK_HOME="$out/orfs" FLOW_HOME="$flow_home" \
  print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS print-SET_RC_TCL 2>&1)
value() { grep -m1 "^$1: " <<< "$settings" | sed "s/^$1: //"; }
declare -A libs=([SS]="$(value WC_NLDM_LIB_FILES) $(value ADDITIONAL_LIBS)" [FF]="$(value BC_NLDM_LIB_FILES) $(value ADDITIONAL_LIBS)")
rc=$(value SET_RC_TCL)
[[ -f $rc ]] || { echo "shift_window: FAILED: no RC settings" >&2; exit 1; }

# ONE CORNER A SESSION
offsets=$(seq -5000 500 5000 | tr '\n' ' ')
status=0
for corner in SS FF; do
  WINDOW_LIBS=${libs[$corner]} WINDOW_ODB=$odb WINDOW_SPEF=$spef WINDOW_RC=$rc WINDOW_OFFSETS=$offsets \
  WINDOW_OUT=$out/window_$corner.csv timeout 3600 openroad -no_init -exit -threads 1 scripts/shift_window.tcl \
    > "$out/window_$corner.log" 2>&1 &
done
for job in $(jobs -p); do
  wait "$job" || status=1
done
(( status == 0 )) || { echo "shift_window: FAILED: a session failed, see $out" >&2; exit 1; }
for corner in SS FF; do
  lines=$(($(wc -l < "$out/window_$corner.csv") - 1))
  (( lines == $(wc -w <<< "$offsets") )) || { echo "shift_window: FAILED: $lines offsets in $corner" >&2; exit 1; }
  # Offsets at which both setup and hold through the latches are met
  awk -F, -v corner=$corner 'NR > 1 && $2 >= 0 && $3 >= 0 { if (low == "") low = $1; high = $1 }
    END { printf "shift_window: %s: ref_clk rising edge from %s to %s ps against clk'\''s\n", corner, low, high }' "$out/window_$corner.csv"
done
