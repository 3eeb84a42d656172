#!/usr/bin/env bash
# Usage: route_memory_check.sh machine|state
# The memory that detailed routing needs, checked before it is needed.
#   machine: the machine's memory (MemTotal) must hold the need; run when a
#            make that will route starts, so that a machine too small fails
#            at once and not hours later.
#   state:   the memory free for use now (MemAvailable) must hold the need;
#            run just before detailed routing starts.
# The need is ROUTE_MEMORY_PEAK_KB, the router's peak size (resident plus
# swapped) at its fixed thread count with its allocator, plus ROUTE_MEMORY_MARGIN_KB for the
# processes around it. Swap counts: most of the router's memory holds the
# windows it has already routed, which it seldom reads again, so the kernel
# can page it out. MEMINFO names the file read
# (default /proc/meminfo), so that the check can be shown to fail on a state
# that falls short. Any figure that cannot be read fails the check.
set -euo pipefail
mode=${1:-}
meminfo=${MEMINFO:-/proc/meminfo}
peak=${ROUTE_MEMORY_PEAK_KB:-}
margin=${ROUTE_MEMORY_MARGIN_KB:-}
threads=${ROUTE_THREADS:-?}

fail() { echo "route-memory: FAILED: $*" >&2; exit 1; }

case $mode in
  machine) field=MemTotal swap_field=SwapTotal ;;
  state) field=MemAvailable swap_field=SwapFree ;;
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
memory=$(read_kb "$field")
swap=$(read_kb "$swap_field")
total=$(read_kb MemTotal)
swap_total=$(read_kb SwapTotal)
have=$((memory + swap))
need=$((peak + margin))
gib() { awk -v kb="$1" 'BEGIN { printf "%.1f GiB", kb / 1048576 }'; }

summary="$field plus $swap_field $have kB ($(gib "$have")), need $need kB ($(gib "$need")): router peak $peak kB on $threads threads plus $margin kB; $field $memory kB, $swap_field $swap kB of $swap_total kB; MemTotal $total kB ($(gib "$total")); cores $(nproc)"
if (( have < need )); then
  fail "$summary; short by $((need - have)) kB"
fi
echo "route-memory: $mode passed: $summary"
