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
mkdir -p "$out"

# The kit's clock-gate model takes its inputs through timing-check delays that Icarus leaves
# undriven, so a behavioural latch and AND stand in for ICGx1_ASAP7_75t_R here.
cat > "$out/icg_model.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

sources=("$rtl/wot_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/wot_pkg.sv" ] || sources+=("$file")
done

# Icarus 13 cannot read packed two-dimensional arrays with variable indices, so the RTL is
# elaborated by Yosys (slang front end, processes only, no optimisation) and written as plain Verilog.
if ! command -v yosys > /dev/null; then
  echo "fourstate: yosys not found"
  exit 2
fi
echo "module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule" > "$out/icg_stub.v"
cat > "$out/elaborate.ys" <<YOSYS
read_verilog -lib models/fakeram_256x64.v models/fakeram7_256x32.v models/fakeregfile_128x64.v
read_verilog -lib $out/icg_stub.v
read_slang ${sources[*]} --top meagre_wot
hierarchy -top meagre_wot
proc
bwmuxmap
opt_clean
write_verilog -noattr $out/meagre_wot_elaborated.v
YOSYS
if ! yosys -q -l "$out/elaborate.log" "$out/elaborate.ys" > /dev/null 2>&1; then
  tail -20 "$out/elaborate.log"
  echo "fourstate: yosys could not elaborate the RTL"
  exit 1
fi

if ! iverilog -g2012 -s fourstate_tb -o "$out/fourstate.vvp" \
    "$out/meagre_wot_elaborated.v" models/*.v "$out/icg_model.v" tb/fourstate_tb.sv > "$out/compile.log" 2>&1; then
  grep -v 'ifnone' "$out/compile.log"
  echo "fourstate: iverilog could not compile the elaborated RTL"
  exit 1
fi

vvp -n "$out/fourstate.vvp" > "$out/sim.log" 2>&1
grep -E 'FOURSTATE' "$out/sim.log"
if [ "$(grep -c 'FOURSTATE PASS' "$out/sim.log")" -ne 1 ]; then
  exit 1
fi
