#!/usr/bin/env bash
# Usage: route_allocator.sh LIBRARY
# Makes sure that the allocator which detailed routing preloads is on the
# machine (flow/flow.mk, "MEMORY FOR DETAILED ROUTING"). When LIBRARY is
# Debian's jemalloc and missing, installs its package, libjemalloc2, with
# apt-get (the flow runs as root). Fails unless LIBRARY is then a readable
# jemalloc library, since the router's memory need is that of jemalloc.
set -euo pipefail
debian_lib=/usr/lib/x86_64-linux-gnu/libjemalloc.so.2
lib=${1:-}

fail() { echo "route allocator: FAILED: $*" >&2; exit 1; }

[[ -n $lib ]] || fail "no library named"
[[ $(basename "$lib") == libjemalloc* ]] || fail "$lib is not jemalloc, whose peak flow/flow.mk holds"
if [[ ! -e $lib && $lib == "$debian_lib" ]]; then
  echo "route allocator: $lib missing; installing libjemalloc2" >&2
  { apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq libjemalloc2; } >&2 \
    || fail "apt-get could not install libjemalloc2"
fi
[[ -f $lib && -r $lib ]] || fail "$lib is not a readable file"
echo "route allocator: $lib"
