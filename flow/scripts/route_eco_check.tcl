# ECO ON THE ROUTED DATABASE: THE ROUTER'S OWN CHECK AFTER A SPLICE
# Run through the flow's environment (make run RUN_SCRIPT=...) on the spliced
# 6_1_fill.odb. The held routing (route_eco_held.tcl) judges its wires
# against the held nets' special boxes, not against the wires that the
# splice puts back, so a place that the router's checker treats differently
# in the two forms passes there and fails here: route-8 held its nets as
# special boxes of type NONE, against which the checker leaves out corner
# spacing, ended the held routing at zero violations, and sign-off's drc
# found 21 corner-to-corner spacings (M2.S.6, M3.S.6) in its sampled windows;
# this check, run on route-8's spliced database as route-9's first round,
# found 171 violations naming a changed net (128 corner spacings). This
# session runs drt::check_drc over the tiles around each net routed in the
# last round (ECO_CHECK_MARGIN_UM, default 2 um), and writes every signal net
# named in a violation with such a net to 6_1_eco_repair.txt (empty when
# there is none) for route_eco_repair.tcl. The report of round ECO_ROUND is
# reports/6_1_eco_check_<round>.rpt.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 0}]
# ECO_TAG names a timing pass's rounds apart from the first pass's (flow.mk).
set tag [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : ""}]
set margin [expr {round([expr {[info exists ::env(ECO_CHECK_MARGIN_UM)] ? $::env(ECO_CHECK_MARGIN_UM) : 2}] * $dbu)}]

# Boxes: the die in tiles of ECO_CHECK_TILE_UM (default 30 um), each checked
# with 1 um more on every side, and only the tiles that a shape of a net
# routed in the last round comes within the margin of. The checker's memory
# follows the area of its box: a 40 um square took 8 GB and 28 s on route-8
# at 8 threads, the whole die passed 40 GB and was stopped, as was a box
# merged from the round's nets' extents. Each call costs about 6 s more.
set tile [expr {round([expr {[info exists ::env(ECO_CHECK_TILE_UM)] ? $::env(ECO_CHECK_TILE_UM) : 30}] * $dbu)}]
set overlap $dbu
set die [$block getDieArea]
set tiles [dict create]
set stream [open $::env(RESULTS_DIR)/6_1_eco_nets.txt r]
while {[gets $stream name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "Net $name of 6_1_eco_nets.txt is not in 6_1_fill.odb."
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set box [[odb::dbWirePathShape_shape_get $path_shape] getBox]
      for {set tx [expr {max(0, [$box xMin] - $margin) / $tile}]} {$tx <= ([$box xMax] + $margin) / $tile} {incr tx} {
        for {set ty [expr {max(0, [$box yMin] - $margin) / $tile}]} {$ty <= ([$box yMax] + $margin) / $tile} {incr ty} {
          dict set tiles $tx,$ty 1
        }
      }
    }
  }
}
close $stream
if {[dict size $tiles] == 0} {
  error "No net of 6_1_eco_nets.txt has a wire to check."
}
set boxes {}
foreach key [lsort [dict keys $tiles]] {
  lassign [split $key ,] tx ty
  lappend boxes [list [expr {max([$die xMin], $tx * $tile - $overlap)}] [expr {max([$die yMin], $ty * $tile - $overlap)}] \
    [expr {min([$die xMax], ($tx + 1) * $tile + $overlap)}] [expr {min([$die yMax], ($ty + 1) * $tile + $overlap)}]]
}

set report $::env(REPORTS_DIR)/6_1_eco_check${tag}_$round.rpt
set all [open $report w]
set index 0
foreach box $boxes {
  set part $::env(REPORTS_DIR)/6_1_eco_check_part.rpt
  file delete -force $part
  drt::check_drc -box $box -output_file $part
  if {![file exists $part]} {
    error "The router's check wrote no report for box $box."
  }
  set stream [open $part r]
  puts $all "# box [lmap c $box {expr {$c / double($dbu)}}]"
  puts -nonewline $all [read $stream]
  close $stream
  incr index
}
close $all
file delete -force $::env(REPORTS_DIR)/6_1_eco_check_part.rpt

# Violations: a 'violation type:' line, its 'srcs:' line naming nets and
# other objects, and its 'bbox' line. Every line is one of those or a box
# header; anything else stops the session.
proc read_violations {report} {
  set found {}
  set type ""
  set sources ""
  set stream [open $report r]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match "# box *" $line]} {
      continue
    }
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources ""
      continue
    }
    if {[string match "srcs:*" $line] && $type ne ""} {
      set sources $line
      continue
    }
    if {[string match "bbox = *" $line] && $type ne "" && $sources ne ""} {
      lappend found [list $type $sources $line]
      set type ""
      set sources ""
      continue
    }
    error "Unparsed line in $report: $line"
  }
  close $stream
  return $found
}

set routed [dict create]
set stream [open $::env(RESULTS_DIR)/6_1_eco_nets.txt r]
while {[gets $stream name] >= 0} {
  dict set routed $name 1
}
close $stream

# A violation that the last round's check found at the same place, of the
# same type and between the same nets, although the round routed those nets
# again, is one that the held routing rebuilds as it was (route-10: the same
# end-of-line marks on dump_data[490] at (117.03, 55.82) on M4 and on
# u_cfg/_0470_ at (166.39, 119.66) on M4 in rounds 1 and 2). Routing it again
# cannot remove it, so it is listed in 6_1_eco_persistent_<round>.txt and
# left to sign-off's drc, and not routed again. The rule holds from check
# ECO_CHECK_PERSIST_FROM on (default 3): a mark gets at least one repair
# round first. route-10 ran its checks 1 and 2 without the rule and its
# checks 3 and 4 with it, which the default repeats.
set previous [dict create]
set persist_from [expr {[info exists ::env(ECO_CHECK_PERSIST_FROM)] ? $::env(ECO_CHECK_PERSIST_FROM) : 3}]
set last $::env(REPORTS_DIR)/6_1_eco_check${tag}_[expr {$round - 1}].rpt
if {$round >= max(2, $persist_from)} {
  if {![file exists $last]} {
    error "Round $round: the last round's report $last is missing."
  }
  foreach violation [read_violations $last] {
    dict set previous $violation 1
  }
}

set repair [dict create]
set violations 0
set counted 0
set types [dict create]
set persistent {}
foreach violation [read_violations $report] {
  lassign $violation type sources
  incr violations
  set nets {}
  set new 0
  foreach source [lrange [split $sources] 1 end] {
    if {[regexp {^net:(.+)$} $source -> name]} {
      # The report gives the database's names as they are, escapes included.
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "Violation source $source is not a net of 6_1_fill.odb."
      }
      if {![$net isSpecial]} {
        lappend nets [$net getName]
      }
      if {[dict exists $routed [$net getName]]} {
        set new 1
      }
    }
  }
  # The routed database already has violations of the router's own rules
  # that sign-off passes (route-6, in a 40 um square near u_cfg/u_response:
  # 41, none with a net of the ECO). Only those that name a net routed in
  # this round are the round's.
  if {!$new} {
    continue
  }
  if {[dict exists $previous $violation]} {
    lappend persistent $violation
    continue
  }
  incr counted
  dict incr types $type
  foreach name $nets {
    dict set repair $name 1
  }
}
# Nets carried over. route-12's rounds 4 to 6 routed u_hold/net24896 with one
# held neighbour, and each time the new corner was with the other held
# neighbour (_10890_ in rounds 4 and 6, _16290_ and _16552_ in round 5):
# held routing does not see every corner of a held wire. From check
# ECO_REPAIR_CARRY_FROM on (default 6), a round that names nets to route
# again also routes the nets of the last round's list, so that the neighbours
# of both rounds are wires to the router at once. Each round's list is kept
# as 6_1_eco_repair_<round>.txt for the next.
set carry_from [expr {[info exists ::env(ECO_REPAIR_CARRY_FROM)] ? $::env(ECO_REPAIR_CARRY_FROM) : 6}]
set carried 0
if {[dict size $repair] > 0 && $round >= max(2, $carry_from)} {
  set last_list $::env(RESULTS_DIR)/6_1_eco_repair${tag}_[expr {$round - 1}].txt
  if {![file exists $last_list]} {
    error "Round $round: the last round's repair list $last_list is missing."
  }
  set stream [open $last_list r]
  while {[gets $stream name] >= 0} {
    if {$name eq "" || [dict exists $repair $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "Net $name of $last_list is not a signal net of 6_1_fill.odb."
    }
    dict set repair $name 1
    incr carried
  }
  close $stream
  utl::info FLW 977 "Round $round: $carried nets of the last round's list carried over."
}
foreach file [list $::env(RESULTS_DIR)/6_1_eco_repair.txt $::env(RESULTS_DIR)/6_1_eco_repair${tag}_$round.txt] {
  set stream [open $file w]
  foreach name [dict keys $repair] {
    puts $stream $name
  }
  close $stream
}
set stream [open $::env(REPORTS_DIR)/6_1_eco_persistent${tag}_$round.txt w]
foreach violation $persistent {
  puts $stream [join $violation " | "]
}
close $stream
utl::info FLW 975 "Round $round: the router's check found $violations violations in [llength $boxes] boxes, $counted new ones with a net routed in the round ([join [lmap {t n} $types {format "%s %d" $t $n}] {, }]); [dict size $repair] signal nets to route again; [llength $persistent] found again where the last round had them (6_1_eco_persistent${tag}_$round.txt)."
