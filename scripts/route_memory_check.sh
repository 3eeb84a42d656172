#!/usr/bin/env bash
# Usage: route_memory_check.sh machine|state
# The memory that detailed routing needs, checked before it is needed.
#   machine: the machine's memory (MemTotal) must hold the need; run when a
#            make that will route starts, so that a machine too small fails
#            at once and not hours later.
#   state:   the memory free for use now (MemAvailable) must hold the need;
#            run just before detailed routing starts.
# The need is ROUTE_MEMORY_PEAK_KB, the router's peak resident size at its
# fixed thread count, plus ROUTE_MEMORY_MARGIN_KB for the processes around
# it. Swap is reported and not counted: a router that pages would not end in
# the hours the stage is given. MEMINFO names the file read (default
# /proc/meminfo), so that the check can be shown to fail on a state that
# falls short. Any figure that cannot be read fails the check.
set -euo pipefail
mode=${1:-}
meminfo=${MEMINFO:-/proc/meminfo}
peak=${ROUTE_MEMORY_PEAK_KB:-}
margin=${ROUTE_MEMORY_MARGIN_KB:-}
threads=${ROUTE_THREADS:-?}

fail() { echo "route-memory: FAILED: $*" >&2; exit 1; }

case $mode in
  machine) field=MemTotal ;;
  state) field=MemAvailable ;;
  *) fail "mode must be machine or state, not '$mode'" ;;
esac
[[ $peak =~ ^[0-9]+$ ]] || fail "ROUTE_MEMORY_PEAK_KB is '$peak', not a number of kB"
[[ $margin =~ ^[0-9]+$ ]] || fail "ROUTE_MEMORY_MARGIN_KB is '$margin', not a number of kB"
[[ -r $meminfo ]] || fail "cannot read $meminfo"

read_kb() {
  local value
  value=$(awk -v name="$1:" '$1 == name && $3 == "kB" { print $2; found = 1 } END { if (!found) exit 1 }' "$meminfo") \
    || fail "no '$1' line in kB in $meminfo"
  [[ $value =~ ^[0-9]+$ ]] || fail "'$1' in $meminfo is '$value'"
  echo "$value"
}
have=$(read_kb "$field")
total=$(read_kb MemTotal)
swap_total=$(read_kb SwapTotal)
swap_free=$(read_kb SwapFree)
need=$((peak + margin))
gib() { awk -v kb="$1" 'BEGIN { printf "%.1f GiB", kb / 1048576 }'; }

summary="$field $have kB ($(gib "$have")), need $need kB ($(gib "$need")): router peak $peak kB on $threads threads plus $margin kB; MemTotal $total kB ($(gib "$total")), swap $swap_free of $swap_total kB free (not counted); cores $(nproc)"
if (( have < need )); then
  fail "$summary; short by $((need - have)) kB"
fi
echo "route-memory: $mode passed: $summary"
