#!/bin/sh
# Judges the worst slacks that the final stage's last splice (or a pass of
# flow/scripts/route_eco.tcl that changed nothing) wrote to 6_1_eco_state.txt,
# for route-eco-timing in flow/flow.mk.
# Usage: eco_timing_state.sh STATE_FILE FLOOR_PS
# Exit 0: setup and hold are both at FLOOR_PS or more. Exit 1: one of them is
# below it (a timing pass is due). Exit 2: the file is missing, or its one
# line is not "setup <ps> hold <ps>", or FLOOR_PS is not a number.
state=$1
floor=$2
if [ ! -s "$state" ]; then
  echo "eco-timing-state: $state is missing or empty" >&2
  exit 2
fi
awk -v floor="$floor" '
  BEGIN { if (floor !~ /^-?[0-9]+(\.[0-9]+)?$/) { print "eco-timing-state: floor " floor " is not a number"; bad = 1; exit 2 } }
  NR == 1 && NF == 4 && $1 == "setup" && $3 == "hold" &&
    $2 ~ /^-?[0-9]+(\.[0-9]+)?$/ && $4 ~ /^-?[0-9]+(\.[0-9]+)?$/ { setup = $2; hold = $4; good = 1; next }
  { print "eco-timing-state: unparsed line " NR ": " $0; bad = 1; exit 2 }
  END {
    if (bad) exit 2
    if (!good) { print "eco-timing-state: no state line"; exit 2 }
    printf "eco-timing-state: setup %s ps, hold %s ps, floor %s ps: ", setup, hold, floor
    if (setup + 0 < floor + 0 || hold + 0 < floor + 0) { print "below the floor"; exit 1 }
    print "met"; exit 0
  }' "$state"
