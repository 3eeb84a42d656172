#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
odb=${1:-$root/build/flow/results/asap7/meagre_wot/base/6_final.odb}
spares=${A1_SPARES:-$(dirname "$odb")/spares.txt}
work=${A1_WORK:-$root/build/a1/trial}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
limit=${A1_TIME_LIMIT:-1800}
max_gates=29
reach=30

fail() {
  echo "a1-trial: $*" >&2
  exit 1
}

# Runs a tool under the time limit, logging to a file.
run() {
  local log=$1
  shift
  if ! timeout "$limit" "$@" > "$log" 2>&1; then
    tail -n 20 "$log" >&2
    return 1
  fi
}

# TOOLS AND INPUTS
for tool in openroad yosys patch make timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[[ -f $odb ]] || fail "no database $odb"
[[ -f $spares ]] || fail "no spare list $spares"
for file in eco/a1_trial.tcl eco/a1_admission.patch eco/a1_sticky.patch rtl/meagre_wot.sv \
            constraints/meagre_wot.sdc constraints/scan_ports.sdc; do
  [[ -f $root/$file ]] || fail "no $file"
done
[[ -f $flow_home/platforms/asap7/config.mk ]] || fail "no ASAP7 platform under $flow_home"
rm -rf "$work"
mkdir -p "$work"

# SLOW CORNER LIBERTY
# The list comes from the platform, as the flow's slow corner reads it.
cat > "$work/libs.mk" << 'EOF'
include $(FLOW_HOME)/platforms/asap7/config.mk
print:
	@echo $(WC_NLDM_LIB_FILES)
EOF
cell_libs=$(FLOW_HOME=$flow_home PLATFORM_DIR=$flow_home/platforms/asap7 PLATFORM=asap7 \
  ASAP7_USE_VT="LVT RVT SLVT" CORNER=WC make -s --no-print-directory -f "$work/libs.mk" print)
[[ $(wc -w <<< "$cell_libs") -eq 15 ]] || fail "expected 15 slow cell libraries, got: $cell_libs"
libs="$cell_libs"
for macro in fakeram_256x64 fakeram7_256x32 fakeregfile_128x64; do
  libs="$libs $flow_home/platforms/asap7/lib/NLDM/$macro.lib"
done
for lib in $libs; do
  [[ -f $lib ]] || fail "no Liberty file $lib"
done

# TRIALS
cases="admission sticky both"
declare -A changes=([admission]=admission [sticky]=sticky [both]="admission sticky")
for case in $cases; do
  echo "a1-trial: $case on $odb"
  A1_ODB=$odb A1_SPARES=$spares A1_CHANGES=${changes[$case]} A1_OUT=$work/$case \
    run "$work/$case.log" openroad -no_init -no_splash -threads 1 -exit "$root/eco/a1_trial.tcl" \
    || fail "the $case trial failed, see $work/$case.log"
  for suffix in odb v map; do
    [[ -s $work/$case.$suffix ]] || fail "the $case trial wrote no $case.$suffix"
  done
done

# TIMING
cat > "$work/timing.tcl" << 'EOF'
foreach lib $::env(A1_LIBS) {
  read_liberty $lib
}
read_db $::env(A1_DB)
set block [ord::get_db_block]

# A database without clock buffers is timed with ideal clocks.
set ::clock_tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
puts "clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts "routing [expr {$routed ? "present" : "absent"}]"
source $::env(A1_ROOT)/constraints/meagre_wot.sdc
source $::env(A1_ROOT)/constraints/scan_ports.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

proc worst {label args} {
  set slack ""
  foreach end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args] {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    error "no path for $label"
  }
  puts [format "slack %s %.1f" $label $slack]
}

proc pins_of {pattern pin} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
    }
  }
  if {[llength $pins] == 0} {
    error "no $pin pins match $pattern"
  }
  return $pins
}

proc nets_of {names} {
  return [lmap name [lsort -unique $names] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      error "no net $name"
    }
    set net
  }]
}

# The map of a trial gives the cut nets, old on the A0 side and new after it.
# A change that the trial did not apply is timed through its A0 nets, taken
# from the map of both changes.
proc cut_nets {file column} {
  set nets {admission {} sticky {} flag {}}
  set map [open $file]
  while {[gets $map line] >= 0} {
    switch [lindex $line 0] {
      cut {
        dict lappend nets [lindex $line 1] [lindex $line $column]
      }
      register {
        dict set nets flag [lindex $line 2]
      }
    }
  }
  close $map
  return $nets
}
set base [cut_nets $::env(A1_BASE_MAP) 4]
set nets [cut_nets $::env(A1_MAP) [expr {$::env(A1_SIDE) eq "before" ? 4 : 5}]]
foreach change {admission sticky} {
  if {[llength [dict get $nets $change]] == 0} {
    dict set nets $change [dict get $base $change]
  }
}

# CREDIT PATHS
set credit [pins_of {^u_admit/fab_crd_return\\\[[0-9]\\\]\$} D]
worst credit_registers -to $credit
worst credit_ports -to [get_ports fab_crd_return*]
worst credit_path -through [nets_of [dict get $nets admission]] -to $credit
worst admission_cone -through [nets_of [dict get $nets admission]]

# STATUS READ PATHS
set status [pins_of {^u_cfg/u_response/g_entry\\\[[0-9]+\\\]\.data_q\\\[4\\\]\$} D]
worst status_registers -to $status
worst status_path -through [nets_of [dict get $nets sticky]] -to $status
set flag [dict get $nets flag]
if {$::env(A1_SIDE) eq "after" && $flag ne ""} {
  worst status_flag -from [get_cells $flag] -to $status
  worst flag_input -to [get_pins -of_objects [get_cells $flag] -filter "name == D"]
}
puts "timing done"
EOF

measure() {
  local label=$1 db=$2 side=$3 map=$4
  A1_LIBS=$libs A1_DB=$db A1_ROOT=$root A1_MAP=$map A1_BASE_MAP=$work/both.map A1_SIDE=$side FLOW_HOME=$flow_home \
    run "$work/timing_$label.log" openroad -no_init -no_splash -threads 1 -exit "$work/timing.tcl" \
    || fail "timing of $label failed, see $work/timing_$label.log"
  grep -q '^timing done$' "$work/timing_$label.log" || fail "timing of $label did not finish"
}

echo "a1-trial: timing at the slow corner"
measure base "$odb" before "$work/both.map"
for case in $cases; do
  measure "$case" "$work/$case.odb" after "$work/$case.map"
done

# Prints the slack of one path group from a timing log, failing when it is missing.
slack() {
  local value
  value=$(awk -v label="$2" '$1 == "slack" && $2 == label {print $3}' "$work/timing_$1.log")
  [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || fail "no $2 slack in timing_$1.log"
  echo "$value"
}

minimum() {
  awk -v a="$1" -v b="$2" 'BEGIN {print (a < b) ? a : b}'
}

# EQUIVALENCE
# The patched RTL is synthesized per unit with every register turned into a
# free input (NAME.q) and its next state into an output (NAME.d).
gold=$work/gold
mkdir -p "$gold"
cp -r "$root/rtl" "$gold/rtl"
for patch in a1_admission a1_sticky; do
  patch -d "$gold" -p1 --quiet < "$root/eco/$patch.patch" || fail "eco/$patch.patch does not apply"
done
cat > "$gold/icg.v" << 'EOF'
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
EOF
sources="$gold/rtl/wot_pkg.sv $(ls "$gold"/rtl/*.sv | grep -v '/wot_pkg.sv$' | tr '\n' ' ')"
declare -A cuts=([admit]="" [cfg]="expose -cut w:register_word")
for unit in admit cfg; do
  cat > "$gold/gold_$unit.ys" << EOF
read_slang $gold/icg.v $sources --top wot_$unit -G NUM_STREAMS=24
hierarchy -top wot_$unit
proc
flatten
memory
opt_clean -purge
${cuts[$unit]}
dffunmap
expose -evert-dff t:\$dff
# An undriven wire reads 0, as in the netlist, where it is tied low.
setundef -undriven -zero
opt_clean -purge
write_verilog -noattr $gold/gold_$unit.v
EOF
  run "$gold/gold_$unit.log" yosys -m slang -s "$gold/gold_$unit.ys" || fail "synthesis of patched wot_$unit failed"
done

# The admission proof holds the top bit of release_packet at 0 (see CONTEXT
# CONSTANTS in cones.tcl); these lines of the RTL are why.
grep -q 'assign release_packet.kind = buffer0_q.link.flush ? KIND_FLUSH : KIND_WRITE;' "$gold/rtl/wot_hold.sv" \
  && grep -q "localparam logic \[1:0\] KIND_WRITE = 2'd0;" "$gold/rtl/wot_pkg.sv" \
  && grep -q "localparam logic \[1:0\] KIND_FLUSH = 2'd1;" "$gold/rtl/wot_pkg.sv" \
  && awk '/typedef struct packed/ {s = 1; next} s && NF {print; exit}' \
       <(sed -n '/typedef struct packed/,/} packet_t;/p' "$gold/rtl/wot_pkg.sv" | tac | sed -n '/} packet_t;/,/typedef struct packed/p' | tac) \
     | grep -q 'logic \[1:0\] kind;' \
  || fail "the RTL no longer holds release_packet.kind below 2, which the admission proof assumes"

cat > "$work/cones.tcl" << 'EOF'
read_db $::env(A1_DB)
set block [ord::get_db_block]
set change $::env(A1_CHANGE)
set unit [dict get {admission u_admit sticky u_cfg} $change]
set out $::env(A1_CONES)

# SPARES AND REGISTERS OF THE CHANGE
set spares {}
set spare_registers {}
set inverted {}
set new_nets {}
set cut_nets {}
set map [open $::env(A1_MAP)]
while {[gets $map line] >= 0} {
  if {[lindex $line 1] ne $change} {
    continue
  }
  switch [lindex $line 0] {
    spare {
      dict set spares [lindex $line 3] 1
    }
    register {
      dict set spare_registers [lindex $line 2] [lindex $line 3]
      if {[lindex $line 4] eq "inverted"} {
        dict set inverted [lindex $line 3] 1
      }
    }
    cut {
      dict set new_nets [lindex $line 5] 1
      dict set cut_nets [lindex $line 4] [lindex $line 2]
    }
  }
}
close $map

# CUT POINTS
# Before the RTL kept one register for them (design review L14), synthesis
# merged select_q[14] of the lane 1 read mux with log_read_q[1], which a proof
# with free registers cannot see. The lane 1 word ahead of the
# OR-in is therefore a cut point, register_word[1][4] in the RTL, and the read
# mux behind it is left to the equivalence check of the A0 netlist.
set cut_signals {sticky_lane1 {register_word.i 48}}

# CONTEXT CONSTANTS
# Unit inputs that the rest of the design holds constant, and that synthesis
# therefore replaced by a tie cell, are held at that constant on the gold side
# too; left free there, they give counterexamples that the design can't reach.
# wot_hold drives release_packet.kind with KIND_WRITE or KIND_FLUSH only, so
# its high bit, the top bit of the packet, is 0 (a1_trial.sh checks both
# lines of the RTL before the proof).
set context_constants {admission {release_packet top 0}}

# GOLD PORTS
set gold_ports {}
set gold [open $::env(A1_GOLD)]
while {[gets $gold line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+)\s*;} $line -> direction msb lsb name]} {
    dict set gold_ports $name [list $direction [expr {$msb eq "" ? 1 : $msb - $lsb + 1}]]
  }
}
close $gold

# UNIT PORT CONNECTIONS AT THE TOP LEVEL
set top [open $::env(A1_ROOT)/rtl/meagre_wot.sv]
set text [read $top]
close $top
if {![regexp "\\) ${unit} \\((.*?)\\);" $text -> connections]} {
  error "no instance $unit in meagre_wot.sv"
}
set signal_port {}
foreach {all port signal} [regexp -all -inline {\.(\w+)\s*\(\s*(\w+)\s*\)} $connections] {
  dict set signal_port $signal $port
}

proc is_signal {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] eq "SIGNAL"}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFFHQN|DFFASR|DLL)} [[$inst getMaster] getName]]
}

proc inside {inst} {
  set name [$inst getName]
  return [expr {[string match $::unit/* $name] || [dict exists $::spares $name]
    || [dict exists $::spare_registers $name]}]
}

proc name_bit {text} {
  if {[regexp {^(.*)\[(\d+)\]$} $text -> base bit]} {
    return [list $base $bit]
  }
  return [list $text 0]
}

# Synthesis names some registers after a port that they drive, so a counter's
# count_q can appear as u_timeouts/count in the netlist and as timeouts_count
# or u_writes.count in the flattened RTL.
proc register_port {inst} {
  set name [$inst getName]
  if {[dict exists $::spare_registers $name]} {
    set name [dict get $::spare_registers $name]
  } else {
    set name [string map {\\ {} / .} [string range $name [string length $::unit/] end]]
    regsub {\$_.*$} $name {} name
  }
  lassign [name_bit $name] base bit
  set candidates [list $base ${base}_q]
  if {[regexp {^u_(\w+)\.(\w+)$} $base -> instance port]} {
    lappend candidates ${instance}_$port $port ${port}_q
  }
  foreach candidate $candidates {
    if {[dict exists $::gold_ports $candidate.q]} {
      return [list $candidate $bit]
    }
  }
  return ""
}

# TARGETS
# Registers whose next state is reached from a new net, and the spare flop.
set targets {}
foreach name [dict keys $spare_registers] {
  dict set targets [$block findInst $name] 1
}
set seen {}
set front [lmap name [dict keys $new_nets] {$block findNet $name}]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set targets $inst 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front $next
}
if {[dict size $targets] == 0} {
  error "no registers follow the new nets of $change"
}

# BACKWARD CONE
set cells {}
set leaves {}
set unmapped {}
set seen {}
set front [lmap inst [dict keys $targets] {[$inst findITerm D] getNet}]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    if {[dict exists $cut_nets [$net getName]] && [dict exists $cut_signals [dict get $cut_nets [$net getName]]]} {
      dict set leaves $net [list input {*}[dict get $cut_signals [dict get $cut_nets [$net getName]]]]
      continue
    }
    set source [driver $net]
    # Buffers that repair put at the top level, and tie cells of any unit, belong to the cone too.
    set repair 0
    if {$source ne ""} {
      set master [[[$source getInst] getMaster] getName]
      if {[string match TIE* $master] ||
          ([regexp {^(BUF|INV)} $master] && [string first / [[$source getInst] getName]] < 0)} {
        set repair 1
      }
    }
    if {$source ne "" && ([inside [$source getInst]] || $repair) && ![is_register [$source getInst]]} {
      set inst [$source getInst]
      dict set cells $inst 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
      continue
    }
    if {$source ne "" && [inside [$source getInst]]} {
      set port [register_port [$source getInst]]
      if {$port eq ""} {
        lappend unmapped [[$source getInst] getName]
        dict set leaves $net [list free]
      } else {
        dict set leaves $net [list register {*}$port]
      }
      continue
    }
    # Outside the unit, buffers are followed back to a signal of the port map.
    set walk $net
    set port ""
    while 1 {
      lassign [name_bit [string map {\\ {}} [$walk getName]]] base bit
      if {[dict exists $signal_port $base]} {
        set port [list [dict get $signal_port $base] $bit]
        break
      }
      set walk_source [driver $walk]
      if {$walk_source eq "" || ![string match BUF* [[[$walk_source getInst] getMaster] getName]]} {
        break
      }
      set walk [[[$walk_source getInst] findITerm A] getNet]
    }
    if {$port eq ""} {
      lappend unmapped [$net getName]
      dict set leaves $net [list free]
    } else {
      dict set leaves $net [list input {*}$port]
    }
  }
  set front $next
}

# GATE CONE NETLIST
set gate [open $out/gate_$change.v w]
set ports [lmap net [dict keys $leaves] {string cat n [$net getId]}]
set outputs [lmap inst [dict keys $targets] {string cat d [[[$inst findITerm D] getNet] getId]}]
puts $gate "module a1_gate_$change ([join [concat $ports $outputs] {, }]);"
foreach port $ports {
  puts $gate "  input $port;"
}
foreach port $outputs {
  puts $gate "  output $port;"
}
set wires {}
dict for {inst flag} $cells {
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm] && [$iterm getNet] ne "NULL"} {
      dict set wires n[[$iterm getNet] getId] 1
    }
  }
}
foreach wire [dict keys $wires] {
  if {$wire ni $ports} {
    puts $gate "  wire $wire;"
  }
}
set index 0
dict for {inst flag} $cells {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm] && [$iterm getNet] ne "NULL"} {
      lappend pins ".[[$iterm getMTerm] getName](n[[$iterm getNet] getId])"
    }
  }
  puts $gate "  [[$inst getMaster] getName] c$index ([join $pins {, }]);"
  incr index
}
dict for {inst flag} $targets {
  set id [[[$inst findITerm D] getNet] getId]
  puts $gate "  assign d$id = n$id;"
}
puts $gate "endmodule"
close $gate

# MITER
# Gate registers show QN, so each register input of the gold side is the
# inverse of the gate's leaf. A spare flop that holds the inverse of its RTL
# register is compared the other way round.
set miter [open $out/miter_$change.v w]
puts $miter "module a1_miter_$change (output ok);"
set connections {}
set wire_of {}
dict for {net leaf} $leaves {
  lassign $leaf kind name bit
  set id n[$net getId]
  puts $miter "  wire $id;"
  switch $kind {
    register {
      set port $name.q
      set value [expr {[dict exists $inverted $name] ? $id : "~$id"}]
    }
    input {
      set port $name
      set value $id
    }
    default {
      continue
    }
  }
  if {![dict exists $gold_ports $port]} {
    lappend unmapped "$port (not a gold port)"
    continue
  }
  if {![dict exists $wire_of $port]} {
    set wire g_[regsub -all {[^A-Za-z0-9_]} $port _]
    puts $miter "  wire \[[expr {[lindex [dict get $gold_ports $port] 1] - 1}]:0\] $wire;"
    lappend connections ".\\$port ($wire)"
    dict set wire_of $port $wire
  }
  puts $miter "  assign [dict get $wire_of $port]\[$bit\] = $value;"
}
if {[dict exists $context_constants $change]} {
  foreach {port bit value} [dict get $context_constants $change] {
    if {![dict exists $gold_ports $port]} {
      error "context constant $port is not a gold port"
    }
    set width [lindex [dict get $gold_ports $port] 1]
    if {$bit eq "top"} {
      set bit [expr {$width - 1}]
    }
    if {![dict exists $wire_of $port]} {
      set wire g_[regsub -all {[^A-Za-z0-9_]} $port _]
      puts $miter "  wire \[[expr {$width - 1}]:0\] $wire;"
      lappend connections ".\\$port ($wire)"
      dict set wire_of $port $wire
    }
    puts $miter "  assign [dict get $wire_of $port]\[$bit\] = 1'b$value;"
    puts "context $change $port\[$bit\] = $value"
  }
}
set compare {}
dict for {inst flag} $targets {
  set port [register_port $inst]
  if {$port eq ""} {
    lappend unmapped "[$inst getName] (target)"
    continue
  }
  lassign $port name bit
  set id [[[$inst findITerm D] getNet] getId]
  if {![dict exists $wire_of $name.d]} {
    set wire g_[regsub -all {[^A-Za-z0-9_]} $name.d _]
    puts $miter "  wire \[[expr {[lindex [dict get $gold_ports $name.d] 1] - 1}]:0\] $wire;"
    lappend connections ".\\$name.d ($wire)"
    dict set wire_of $name.d $wire
  }
  puts $miter "  wire d$id;"
  set value [expr {[dict exists $inverted $name] ? "~d$id" : "d$id"}]
  lappend compare "([dict get $wire_of $name.d]\[$bit\] == $value)"
}
set gate_connections [lmap port [concat $ports $outputs] {string cat . $port ( $port )}]
puts $miter "  $::env(A1_GOLD_MODULE) gold ([join $connections {, }]);"
puts $miter "  a1_gate_$change gate ([join $gate_connections {, }]);"
puts $miter "  assign ok = [join $compare { && }];"
puts $miter "endmodule"
close $miter

set counts {register 0 input 0 free 0}
dict for {net leaf} $leaves {
  dict incr counts [lindex $leaf 0]
}
puts "scope $change targets [dict size $targets] cells [dict size $cells] registers [dict get $counts register] inputs [dict get $counts input] unmapped [llength $unmapped]"
foreach name $unmapped {
  puts "unmapped $change $name"
}
EOF

proof_libs=$(tr ' ' '\n' <<< "$cell_libs" | grep -E '_(AO|INVBUF|OA|SIMPLE)_')
declare -A proof
fit_lines=""
for case in $cases; do
  for change in ${changes[$case]}; do
    unit=$([[ $change == admission ]] && echo admit || echo cfg)
    cones=$work/cones_${case}_$change
    mkdir -p "$cones"
    A1_DB=$work/$case.odb A1_CHANGE=$change A1_CONES=$cones A1_MAP=$work/$case.map \
      A1_GOLD=$gold/gold_$unit.v A1_GOLD_MODULE=wot_$unit A1_ROOT=$root \
      run "$cones/cones.log" openroad -no_init -no_splash -threads 1 -exit "$work/cones.tcl" \
      || fail "cone extraction of $change in $case failed"
    scope=$(grep "^scope $change " "$cones/cones.log") || fail "no proof scope for $change in $case"
    {
      for lib in $proof_libs; do
        echo "read_liberty -ignore_miss_func $lib"
      done
      echo "read_verilog $gold/icg.v"
      echo "read_verilog $gold/gold_$unit.v"
      echo "read_verilog $cones/gate_$change.v"
      echo "read_verilog $cones/miter_$change.v"
      echo "hierarchy -top a1_miter_$change"
      echo "proc"
      echo "flatten"
      echo "opt_clean"
      echo "setundef -undriven -expose"
      echo "sat -prove ok 1 -verify -ignore_unknown_cells"
    } > "$cones/proof.ys"
    if [[ $(awk '{print $NF}' <<< "$scope") != 0 ]]; then
      proof[$case.$change]="not proven, unmapped cone inputs"
    elif run "$cones/proof.log" yosys -s "$cones/proof.ys" \
         && grep -q 'SAT proof finished - no model found: SUCCESS' "$cones/proof.log"; then
      proof[$case.$change]="proven"
    elif grep -q 'SAT proof finished - model found: FAIL' "$cones/proof.log"; then
      proof[$case.$change]="not equivalent"
    else
      proof[$case.$change]="undecided"
    fi
    echo "$case $change: ${scope#scope } -> ${proof[$case.$change]}" >> "$work/proof.txt"
  done
done

# REPORT
# Slack is judged on the paths through the changed logic. The endpoint groups
# are listed as well, since other paths into the same registers set them.
verdict=0
report=$work/report.txt
clocks=$(awk '$1 == "clocks" {print $2}' "$work/timing_base.log")
credit_before=$(slack base credit_path)
status_before=$(slack base status_path)
{
  echo "A1 metal-only trial on $odb"
  echo "Setup slack in ps at SS with $clocks clocks and placement parasitics."
  if grep -q '^routing present$' "$work/timing_base.log"; then
    echo "The database is routed, but the changed nets are not rerouted and every net is timed from placement."
  fi
  echo
  printf '%-10s %5s %5s %8s %13s %13s %13s %13s %9s  %s\n' case gates flops farthest \
    "credit before" "credit after" "status before" "status after" "flag D" proof
} > "$report"
for case in $cases; do
  gates=$(awk '$1 == "spare" && $5 != "SDFHx1_ASAP7_75t_L"' "$work/$case.map" | wc -l)
  flops=$(awk '$1 == "spare" && $5 == "SDFHx1_ASAP7_75t_L"' "$work/$case.map" | wc -l)
  farthest=$(awk '$1 == "spare" && $7 > far {far = $7} END {printf "%.1f", far}' "$work/$case.map")
  credit_after=$(slack "$case" credit_path)
  admission_cone=$(slack "$case" admission_cone)
  status_after=$(slack "$case" status_path)
  flag_input=-
  if [[ $case != admission ]]; then
    status_flag=$(slack "$case" status_flag)
    flag_input=$(slack "$case" flag_input)
    status_after=$(minimum "$status_after" "$status_flag")
  fi
  result=""
  for change in ${changes[$case]}; do
    result="$result$change ${proof[$case.$change]}; "
  done
  printf '%-10s %5d %5d %8s %13s %13s %13s %13s %9s  %s\n' "$case" "$gates" "$flops" "$farthest" \
    "$credit_before" "$credit_after" "$status_before" "$status_after" "$flag_input" "${result%; }" >> "$report"
  if [[ $case == both ]]; then
    continue
  fi
  fits=yes
  if (( gates > max_gates )); then
    fits="no, $gates gates"
  fi
  if ! awk -v far="$farthest" -v reach=$reach 'BEGIN {exit !(far <= reach)}'; then
    fits="no, a spare $farthest um away"
  fi
  if [[ $case == admission ]]; then
    judged="$credit_after $admission_cone"
  else
    judged="$status_after $flag_input"
  fi
  for value in $judged; do
    if ! awk -v v="$value" 'BEGIN {exit !(v >= 0)}'; then
      fits="no, negative slack through the change"
    fi
  done
  if [[ ${proof[$case.$case]} != proven ]]; then
    fits="no, ${proof[$case.$case]}"
  fi
  if [[ $fits != yes ]]; then
    verdict=1
  fi
  fit_lines="$fit_lines$case fits: $fits"$'\n'
done
{
  echo
  printf '%s' "$fit_lines"
  echo
  echo "Endpoint groups, worst slack in ps over all their paths:"
  printf '  %-10s %16s %16s %16s %16s\n' database credit_registers credit_ports status_registers admission_cone
  for label in base $cases; do
    credit_registers=$(slack "$label" credit_registers)
    credit_ports=$(slack "$label" credit_ports)
    status_registers=$(slack "$label" status_registers)
    admission_cone=$(slack "$label" admission_cone)
    printf '  %-10s %16s %16s %16s %16s\n' "$label" "$credit_registers" "$credit_ports" \
      "$status_registers" "$admission_cone"
  done
  echo
  echo "Equivalence scopes:"
  sed 's/^/  /' "$work/proof.txt"
} >> "$report"
cat "$report"

if (( verdict )); then
  echo "A1 TRIAL: DOES NOT FIT"
  exit 1
fi
echo "A1 TRIAL: FITS"
