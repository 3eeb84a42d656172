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

# NEIGHBOURHOOD OF THE CHANGED NETS
# The router builds workers over the whole die whatever is to be routed, and
# each loads the fixed shapes under it: with every held shape kept, each
# iteration took about ten minutes for 201 nets (route-8). Only held shapes
# within ECO_HELD_MARGIN_UM (default 10 um, over twice a worker with its halo)
# of a changed net's route guides are kept; the rest of a held net's wire is
# dropped in this scratch session, which the splice does not read back.
set ::dbu [$block getDbUnitsPerMicron]
set ::bin [expr {10 * $::dbu}]
set margin [expr {round([expr {[info exists ::env(ECO_HELD_MARGIN_UM)] ? $::env(ECO_HELD_MARGIN_UM) : 10}] * $::dbu)}]
set ::near [dict create]
set guides 0
# The guide file lists every net; only the changed nets' guides count.
set stream [open $::env(RESULTS_DIR)/6_1_eco.guide r]
set guide_net ""
while {[gets $stream line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 1 && $fields ni {( )}} {
    set guide_net [lindex $fields 0]
    continue
  }
  if {[llength $fields] != 5 || ![dict exists $changed $guide_net]} {
    continue
  }
  lassign $fields x1 y1 x2 y2
  incr guides
  for {set bx [expr {($x1 - $margin) / $::bin}]} {$bx <= ($x2 + $margin) / $::bin} {incr bx} {
    for {set by [expr {($y1 - $margin) / $::bin}]} {$by <= ($y2 + $margin) / $::bin} {incr by} {
      dict set ::near $bx,$by 1
    }
  }
}
close $stream
if {$guides == 0} {
  error "6_1_eco.guide has no guide for a changed net."
}
proc near_changed {box} {
  for {set bx [expr {[$box xMin] / $::bin}]} {$bx <= [$box xMax] / $::bin} {incr bx} {
    for {set by [expr {[$box yMin] / $::bin}]} {$by <= [$box yMax] / $::bin} {incr by} {
      if {[dict exists $::near $bx,$by]} {
        return 1
      }
    }
  }
  return 0
}

# HELD NETS
# Every shape of a held net's wire near a changed net becomes a special box
# of the same net: a segment or patch as its rectangle, a via at its origin.
# The boxes are of shape type STRIPE: against special boxes of type NONE the
# router's checker leaves out corner-to-corner spacing (LEF58_CORNERSPACING).
# On route-8's final database, drt::check_drc marks the corner spacing
# between the changed net g_port[3].u_port/u_tags/net36540 and the held
# g_port[3].u_port/u_tags/_02505_ at (132.29, 21.42) on M2; with _02505_'s
# wire made special boxes of type NONE the mark is gone, with type STRIPE it
# stays. route-8 held its nets as NONE and left 171 violations of the
# router's own rules that name a changed net, 128 of them corner spacings.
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
        if {![near_changed $box]} {
          incr ::dropped
          continue
        }
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set via_box [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$box xMin] - [$via_box xMin]}] \
            [expr {[$box yMin] - [$via_box yMin]}] STRIPE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax] STRIPE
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
set ::dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  incr shapes [hold_net $net]
  incr held
}
utl::info FLW 970 "[dict size $changed] changed nets to route; $held nets held, $shapes shapes near them as special wires, $::dropped farther shapes left out."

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
