#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl=${FOURSTATE_RTL:-rtl}                  # another RTL folder, for a scratch copy
out=${FOURSTATE_DIR:-build/bench/fourstate}

for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "fourstate: $tool not found"
    exit 2
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" ]; then
  echo "fourstate: FLOW_HOME does not hold the ASAP7 sequential cell models"
  exit 2
fi
mkdir -p "$out"

# Icarus rejects the timing checks of the kit's cell models, so the specify blocks are left out.
sed '/^\s*specify/,/^\s*endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$out/asap7_seq_cells.v"

sources=("$rtl/wot_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/wot_pkg.sv" ] || sources+=("$file")
done

if ! iverilog -g2012 -gsupported-assertions -s fourstate_tb -o "$out/fourstate.vvp" \
    "${sources[@]}" models/*.v "$out/asap7_seq_cells.v" tb/fourstate_tb.sv > "$out/compile.log" 2>&1; then
  grep -v 'ifnone' "$out/compile.log"
  echo "fourstate: iverilog could not compile the RTL"
  exit 1
fi

vvp -n "$out/fourstate.vvp" > "$out/sim.log" 2>&1
grep -E 'FOURSTATE' "$out/sim.log"
if [ "$(grep -c 'FOURSTATE PASS' "$out/sim.log")" -ne 1 ]; then
  exit 1
fi
