# ECO ON THE ROUTED DATABASE, FIRST OF THREE SESSIONS: THE CHANGE
# Run through the flow's environment (make run RUN_SCRIPT=...) on 6_1_fill.odb;
# the database before the change is kept as 6_1_fill_pre_eco.odb, and its
# parasitics come from route_eco_extract.tcl's 6_1_eco_before.spef. This session
# makes the change, legalizes it, takes the wires off every net whose pins
# changed and routes those nets globally. It writes the result as
# 6_1_eco_placed.odb and .def, the route guides as 6_1_eco.guide and the
# changed nets' names as 6_1_eco_nets.txt. flow/scripts/route_eco_held.tcl
# routes the changed nets in detail with every other net held, and
# flow/scripts/route_eco_splice.tcl joins that wiring to 6_1_eco_placed.odb.
# ECO_STEPS names the changes made, in this order (default: all of them):
# scan ties clock repair.
# ECO_PASS is the pass of the ECO (default 1). Pass 1 reads the extraction of
# the routed database (6_1_eco_before.spef); a timing pass (2 and on, made by
# route-eco-timing in flow/flow.mk with ECO_STEPS=repair) reads the last
# splice's extraction (6_1_eco_after.spef) and keeps the database before it
# as 6_1_fill_pre_eco_<pass>.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {![string is integer -strict $eco_pass] || $eco_pass < 1} {
  error "ECO_PASS is $eco_pass, not a pass number."
}
set extraction [expr {$eco_pass == 1 ? "6_1_eco_before" : "6_1_eco_after"}]
set pre_eco [expr {$eco_pass == 1 ? "6_1_fill_pre_eco.odb" : "6_1_fill_pre_eco_$eco_pass.odb"}]
file copy -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/$pre_eco
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

source [file join [file dirname [info script]] route_eco_timing.tcl]
read_extraction $extraction
report_state "Before the ECO (pass $eco_pass)"

# PLACEMENT AND CONNECTIONS BEFORE
# A net is rerouted when any of its pins changes: a new, resized, moved or
# removed cell, or a pin that joins or leaves it.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set signatures [dict create]
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] "[$inst getLocation] [$inst getOrient]"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set signatures [$net getName] [net_signature $net]
}

remove_fillers
global_route -start_incremental

set eco_steps [expr {[info exists ::env(ECO_STEPS)] ? $::env(ECO_STEPS) : "scan ties clock repair"}]
foreach step $eco_steps {
  if {$step ni {scan ties clock repair}} {
    error "ECO_STEPS names $step, which is not one of scan ties clock repair."
  }
}
utl::info FLW 967 "ECO steps: $eco_steps"

# SCAN INPUT BUFFERS
# Every scan input reaches its chain through a buffer at the chain's first
# flop, as the stitching now builds it; older databases get one here.
if {"scan" in $eco_steps} {
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
  foreach bterm [$block getBTerms] {
    if {![string match "scan_in\\\[*\\\]" [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set chain [string trim [string range [$bterm getName] 7 end] {[]}]
    set load_pins {}
    foreach iterm $loads {
      lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set first [lindex $loads 0]
    lassign [[$first getInst] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load_pins \
      -buffer_name scan_in_buf_$chain -net_name scan_in_buf_${chain}_y \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    utl::info FLW 961 "Buffer scan_in_buf_$chain inserted behind [$bterm getName]."
  }
}

# TIE NETS
# A tie cell with more than 24 loads gets company: each further group of 20
# loads, taken in order along the row, moves to a tie cell of its own at the
# group's centre. Databases placed before the spares had a tie for each copy
# of their gates carry 203-pin tie nets.
if {"ties" in $eco_steps} {
  set tie_index 0
  foreach net [$block getNets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]] || [llength $loads] <= 24} {
      continue
    }
    set ordered [lsort -integer -index 2 [lsort -integer -index 1 [lmap iterm $loads {
      concat [list $iterm] [[$iterm getInst] getLocation]}]]]
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [[$iterm getMTerm] getName]
      }
    }
    for {set first 20} {$first < [llength $ordered]} {incr first 20} {
      set group [lrange $ordered $first [expr {$first + 19}]]
      set tie [odb::dbInst_create $block [$driver getMaster] tie_eco_$tie_index]
      set tie_net [odb::dbNet_create $block tie_eco_${tie_index}_net]
      [$tie findITerm $output] connect $tie_net
      [$tie findITerm VDD] connect [$block findNet VDD]
      [$tie findITerm VSS] connect [$block findNet VSS]
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry iterm x y
        set inst [$iterm getInst]
        set keep [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $tie_net
        $inst setDoNotTouch $keep
        incr sum_x $x
        incr sum_y $y
      }
      $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $tie setPlacementStatus PLACED
      $tie setDoNotTouch 1
      incr tie_index
    }
    utl::info FLW 965 "Tie net [$net getName]: [llength $loads] loads, split over [expr {([llength $loads] + 19) / 20}] tie cells."
  }
}

# CLOCK LEAVES
# The clock slew bar is 60 ps at the typical corner, which the flow does not
# load; route-3's worst sink read 63.0 ps there and 66.9 ps at the slow
# corner, on a BUFx12f leaf whose wire set the slew. A leaf whose sinks see
# more than ECO_CLOCK_LEAF_SLEW_PS at the slow corner gets a twin from the
# same parent net, which takes the half of the sinks farthest from the
# leaf's driver (Manhattan distance between cell origins), so both stay one
# level deep. route-13 split the sinks along the leaf's longer axis and gave
# the twin the half with the larger coordinate: on clkbuf_3_4_0_u_hold's
# leaf, whose driver stands at x = 175 um right of all its sinks (81 to
# 123 um), the twin took the near half and the far sinks stayed on the
# driver, at 106 ps of slew at the typical corner in sign-off.
if {"clock" in $eco_steps} {
  set leaf_slew_limit [expr {[info exists ::env(ECO_CLOCK_LEAF_SLEW_PS)] ? $::env(ECO_CLOCK_LEAF_SLEW_PS) : 60}]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
        set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/CLK"] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$driver ne "" && [llength $sinks] > 1 && $worst > $leaf_slew_limit} {
      lappend leaves [list $net $driver $sinks $worst]
    }
  }
  set twin_index 0
  foreach leaf $leaves {
    lassign $leaf net driver sinks worst
    lassign [$driver getLocation] driver_x driver_y
    set ordered [lsort -integer -index 1 [lmap iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]}]]
    set far [lrange $ordered [expr {[llength $ordered] / 2}] end]
    set twin [odb::dbInst_create $block [$driver getMaster] clkbuf_eco_twin_$twin_index]
    set twin_net [odb::dbNet_create $block clknet_eco_twin_$twin_index]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $twin_net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $twin setPlacementStatus PLACED
    utl::info FLW 963 "Clock leaf [$driver getName]: [format %.1f $worst] ps at its sinks, [llength $far] of [llength $sinks] sinks on clkbuf_eco_twin_$twin_index."
    incr twin_index
  }
}

global_connect

# REPAIR
# Setup is repaired to ECO_SETUP_MARGIN_PS and hold to ECO_HOLD_MARGIN_PS
# (flow/flow.mk) on the extracted parasitics.
if {"repair" in $eco_steps} {
  foreach name {ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
      error "$name is not set to a number."
    }
  }
  utl::info FLW 978 "Repair margins: setup $::env(ECO_SETUP_MARGIN_PS) ps, hold $::env(ECO_HOLD_MARGIN_PS) ps."
  repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose
}

# LEGALIZATION
# Cells that the repair left alone keep their places: only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]
      && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO REROUTE
# The changed nets lose their wires; every other net keeps its wiring, and
# the next session holds it. A net whose wires on M1 or M2, or whose vias
# down to them, run over a new, resized or moved cell loses its wires as
# well: held there, they cover the cell's pins and obstructions, and the
# router leaves shorts it cannot remove (route-5 trial: six).
set stream [open $::env(RESULTS_DIR)/6_1_eco_nets.txt w]
set changed [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
    continue
  }
  dict set changed $name 1
}

set ::bin [expr {5 * [$block getDbUnitsPerMicron]}]
set ::touched [dict create]
set touched_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [dict get $locations $name] eq "[$inst getLocation] [$inst getOrient]"} {
    continue
  }
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set bx [expr {[$box xMin] / $::bin}]} {$bx <= [$box xMax] / $::bin} {incr bx} {
    for {set by [expr {[$box yMin] / $::bin}]} {$by <= [$box yMax] / $::bin} {incr by} {
      dict lappend ::touched $bx,$by $rect
    }
  }
  incr touched_count
}

proc over_touched {rect} {
  lassign $rect x1 y1 x2 y2
  for {set bx [expr {$x1 / $::bin}]} {$bx <= $x2 / $::bin} {incr bx} {
    for {set by [expr {$y1 / $::bin}]} {$by <= $y2 / $::bin} {incr by} {
      if {![dict exists $::touched $bx,$by]} {
        continue
      }
      foreach cell [dict get $::touched $bx,$by] {
        lassign $cell cx1 cy1 cx2 cy2
        if {$x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

proc low_shape_over_touched {wire} {
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set low [[$via getBottomLayer] getName]
      } else {
        set low [[$shape getTechLayer] getName]
      }
      if {$low ni {M1 M2}} {
        continue
      }
      set box [$shape getBox]
      if {[over_touched [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        return 1
      }
    }
  }
  return 0
}

set covering 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[low_shape_over_touched [$net getWire]]} {
    dict set changed [$net getName] 1
    incr covering
  }
}
utl::info FLW 968 "$touched_count new, resized or moved cells; $covering nets with wires over them are routed again."

set changed_count 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $stream $name
  incr changed_count
}
close $stream
if {$changed_count == 0} {
  utl::info FLW 969 "Extraction shows nothing to repair: the routed database is kept unchanged."
  write_state
  exit
}
utl::info FLW 964 "$changed_count nets changed and are routed again."
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/6_1_eco.guide
write_def $::env(RESULTS_DIR)/6_1_eco_placed.def
orfs_write_db $::env(RESULTS_DIR)/6_1_eco_placed.odb
