# ECO ON THE ROUTED DATABASE, THIRD OF THREE SESSIONS: SPLICE
# Run through the flow's environment (make run RUN_SCRIPT=...) after
# flow/scripts/route_eco_held.tcl. Reads 6_1_eco_placed.odb (the change, with
# every other net's wiring as it was), copies each changed net's wire from
# 6_1_eco_routed.odb, places the filler cells again, extracts, and writes
# 6_1_fill.odb for the final report, with its parasitics as
# 6_1_eco_after.spef and its worst slacks as 6_1_eco_state.txt.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_eco_placed.odb 6_1_fill.sdc
set ::block [ord::get_db_block]
set ::tech [[ord::get_db] getTech]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] route_eco_timing.tcl]

set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(RESULTS_DIR)/6_1_eco_routed.odb
set routed_block [[$routed_db getChip] getBlock]

# WIRE COPY
# The routed wire is decoded and encoded again in this database: layers,
# vias and rules by name. The decoder gives a patch (RECT) only through
# arguments that Tcl cannot receive, so its four offsets are read from the
# wire's data at the patch's index: a rectangle code followed by three
# operand codes (low five bits 14 and 11 in this database version), checked
# before use. The router writes each segment as a path of its own, with no
# junctions, shorts or pins.
proc copy_wire {source_net net} {
  set name [$net getName]
  set source_wire [$source_net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $source_wire
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set has_point 0
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 {
        set layer [$::tech findLayer [[$decoder getLayer] getName]]
        set type [$decoder getWireType]
        set has_point 0
        if {[$decoder peek] == 11} {
          $decoder next
          $encoder newPath $layer $type [find_rule [$decoder getRule]]
        } else {
          $encoder newPath $layer $type
        }
      }
      4 {
        lassign [$decoder getPoint] x y
        $encoder addPoint $x $y
        set has_point 1
      }
      5 {
        lassign [$decoder getPoint_ext] x y ext
        $encoder addPoint $x $y $ext
        set has_point 1
      }
      6 {
        set via [$::block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} {
          error "Net $name: via [[$decoder getVia] getName] is not in the database."
        }
        $encoder addVia $via
      }
      7 {
        $encoder addTechVia [$::tech findVia [[$decoder getTechVia] getName]]
      }
      8 {
        set index [$decoder getJunctionId]
        set codes [list [$source_wire getOpcode $index]]
        foreach offset {1 2 3} {
          lappend codes [$source_wire getOpcode [expr {$index + $offset}]]
        }
        if {!$has_point || ([lindex $codes 0] & 31) != 14
            || [llength [lsearch -all -not [lmap code [lrange $codes 1 end] {expr {$code & 31}}] 11]] > 0} {
          error "Net $name: the patch at index $index is not a rectangle and three operands ($codes)."
        }
        $encoder addRect [$source_wire getData $index] [$source_wire getData [expr {$index + 1}]] \
          [$source_wire getData [expr {$index + 2}]] [$source_wire getData [expr {$index + 3}]]
      }
      default {
        error "Net $name: unexpected wire opcode $op."
      }
    }
  }
  $encoder end
}

proc find_rule {source_rule} {
  set ndr [$source_rule getNonDefaultRule]
  set layer_name [[$source_rule getLayer] getName]
  set rule [$::block findNonDefaultRule [$ndr getName]]
  if {$rule eq "NULL"} {
    error "Rule [$ndr getName] is not in the database."
  }
  set layer_rule [$rule getLayerRule [$::tech findLayer $layer_name]]
  if {$layer_rule eq "NULL"} {
    error "Rule [$ndr getName] has no layer $layer_name."
  }
  return $layer_rule
}

# Opcodes, layers, points, vias and patch offsets, for comparing a copy.
proc wire_signature {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 { lappend items [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { lappend items [list point {*}[$decoder getPoint]] }
      5 { lappend items [list point {*}[$decoder getPoint_ext]] }
      6 { lappend items [list via [[$decoder getVia] getName]] }
      7 { lappend items [list via [[$decoder getTechVia] getName]] }
      8 {
        set index [$decoder getJunctionId]
        lappend items [list rect [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
      }
      11 { lappend items [list rule [[[$decoder getRule] getNonDefaultRule] getName]] }
      default { lappend items [list op $op] }
    }
  }
  return $items
}

set copied 0
set stream [open $::env(RESULTS_DIR)/6_1_eco_nets.txt r]
while {[gets $stream name] >= 0} {
  set net [$block findNet $name]
  set source_net [$routed_block findNet $name]
  if {$net eq "NULL" || $source_net eq "NULL"} {
    error "Changed net $name is missing from one of the databases."
  }
  if {[$net getWire] ne "NULL"} {
    error "Changed net $name already has a wire."
  }
  if {[$source_net getWire] eq "NULL"} {
    continue
  }
  copy_wire $source_net $net
  if {[wire_signature [$net getWire]] ne [wire_signature [$source_net getWire]]} {
    error "Net $name: the copied wire decodes differently from the routed one."
  }
  incr copied
}
close $stream
utl::info FLW 972 "Wires of $copied changed nets copied from the held routing."
odb::dbDatabase_destroy $routed_db

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before extraction, which reorders its wires.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
extract 6_1_eco_after
report_state "After the ECO"
write_state
