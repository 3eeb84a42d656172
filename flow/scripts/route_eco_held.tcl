# ECO ON THE ROUTED DATABASE, SECOND OF THREE SESSIONS: HELD ROUTING
# Run through the flow's environment (make run RUN_SCRIPT=...) after
# flow/scripts/route_eco.tcl. The detailed router, given a routed database,
# works through every worker at the pace of a full route (route-5), and
# moves wires of nets that the ECO did not touch. This scratch session is
# read from 6_1_eco_placed.def (the router's shapes of a net made special in
# a session read from the .odb are not safe), makes every net that the ECO
# left alone special, with its wires as special wires, so that the router
# sees them as fixed shapes, reads the ECO's route guides and routes the
# changed nets alone. The result, 6_1_eco_routed.odb, is read by
# flow/scripts/route_eco_splice.tcl, which copies the changed nets' wires
# into 6_1_eco_placed.odb; nothing else of this session is kept.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_1_eco_placed.def
set block [ord::get_db_block]

set changed [dict create]
set stream [open $::env(RESULTS_DIR)/6_1_eco_nets.txt r]
while {[gets $stream name] >= 0} {
  if {[$block findNet $name] eq "NULL"} {
    error "Changed net $name is not in 6_1_eco_placed.def."
  }
  dict set changed $name 1
}
close $stream

# HELD NETS
# Every shape of a held net's wire becomes a special box of the same net:
# a segment or patch as its rectangle, a via at its origin.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set box [$shape getBox]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set via_box [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$box xMin] - [$via_box xMin]}] \
            [expr {[$box yMin] - [$via_box yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax] NONE
        }
        incr count
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  incr shapes [hold_net $net]
  incr held
}
utl::info FLW 970 "[dict size $changed] changed nets to route; $held nets held, $shapes shapes as special wires."

# DETAILED ROUTING OF THE CHANGED NETS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $::env(RESULTS_DIR)/6_1_eco.guide
set arguments [list -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$arguments

# The router's report lists each violation that it left.
set violations 0
if {[file exists $::env(REPORTS_DIR)/6_1_eco_drc.rpt]} {
  set stream [open $::env(REPORTS_DIR)/6_1_eco_drc.rpt r]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $stream
}
utl::info FLW 971 "Held routing left $violations violations."
set unrouted {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] changed nets have no wire after routing: [lrange $unrouted 0 9]"
}
if {$violations > 0} {
  error "Held routing left $violations violations (6_1_eco_drc.rpt)."
}
write_db $::env(RESULTS_DIR)/6_1_eco_routed.odb
