# THE ROUTER'S CHECK OVER THE WHOLE FINAL DATABASE
# Run through the flow's environment (make route-check) on 6_final.odb.
# drt::check_drc takes memory in proportion to the area of its box (the whole
# die passed 40 GB on route-8, a 40 um square took 8 GB), so the die is
# checked in tiles of ROUTE_CHECK_TILE_UM (default 40 um), each with 1 um
# more on every side.
#
# drt::check_drc runs its rule workers on a grid of 7 by 7 routing cells.
# Each worker reads the shapes that meet its area grown by 4 um (the router's
# MTSAFEDIST on this technology), and the command keeps every mark that meets
# the requested box, also those that a worker finds at the edge of what it
# read, beyond its own area grown by 0.5 um (DRCSAFEDIST). There a worker can
# hold a via whose enclosure reaches in without the wire beside it, and it
# marks the gap or the enclosure's corner. Each mark of the tiles is
# therefore checked again in a box under ROUTE_CHECK_CONFIRM_UM (default
# 1.4 um) a side, less than the 3.5 um between a worker's grown area and the
# edge of what it read: then only workers that read every shape around the
# mark run, and the marks found again are the check's result.
#
# ROUTE_CHECK_STEP is tiles, confirm or both (the default). The marks are
# checked again in ROUTE_CHECK_PARTS sessions side by side (default 1), this
# one taking every ROUTE_CHECK_PART-th group of marks, since each check of a
# box takes about 5 s on this design however small the box.
#
# Reports: 6_route_check_tiles.rpt (the tiles), 6_route_check.rpt or
# 6_route_check_<part>.rpt (the marks found again). The session fails on any
# mark found again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round([expr {[info exists ::env(ROUTE_CHECK_TILE_UM)] ? $::env(ROUTE_CHECK_TILE_UM) : 40}] * $dbu)}]
set confirm [expr {[info exists ::env(ROUTE_CHECK_CONFIRM_UM)] ? $::env(ROUTE_CHECK_CONFIRM_UM) : 1.4}]
set die [$block getDieArea]
set step [expr {[info exists ::env(ROUTE_CHECK_STEP)] ? $::env(ROUTE_CHECK_STEP) : "both"}]
set part_index [expr {[info exists ::env(ROUTE_CHECK_PART)] ? $::env(ROUTE_CHECK_PART) : 0}]
set parts [expr {[info exists ::env(ROUTE_CHECK_PARTS)] ? $::env(ROUTE_CHECK_PARTS) : 1}]
if {$step ni {tiles confirm both} || ![string is integer -strict $parts] || $parts < 1
    || ![string is integer -strict $part_index] || $part_index < 0 || $part_index >= $parts} {
  error "ROUTE_CHECK_STEP '$step', ROUTE_CHECK_PART '$part_index' or ROUTE_CHECK_PARTS '$parts' is not valid."
}

# READING A REPORT
# Each mark is a 'violation type:' line, a 'srcs:' line and a 'bbox' line,
# kept once by type, sources and box; any other line stops the session.
proc read_marks {path marks_name} {
  upvar $marks_name marks
  set type ""
  set sources ""
  set stream [open $path r]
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
      dict set marks [list $type $sources $line] 1
      set type ""
      set sources ""
      continue
    }
    error "Unparsed line in $path: $line"
  }
  close $stream
}

# One check of a box (in database units), appended to an open report.
proc check_box {box report part} {
  file delete -force $part
  drt::check_drc -box $box -output_file $part
  if {![file exists $part]} {
    error "The router's check wrote no report for box $box."
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set stream [open $part r]
  puts $report "# box [lmap c $box {expr {$c / double($dbu)}}]"
  puts -nonewline $report [read $stream]
  close $stream
}

proc count_types {marks} {
  set types [dict create]
  foreach key [dict keys $marks] {
    dict incr types [lindex $key 0]
  }
  return [join [lmap {t n} $types {format "%s %d" $t $n}] {, }]
}

# TILES
# ROUTE_CHECK_BOX_UM (x1 y1 x2 y2) checks only the tiles that meet that box.
# ROUTE_CHECK_MARKS names a list of marks, one a line as the ECO's check
# writes them (type | srcs: ... | bbox = ...), to be checked again in place
# of the tiles.
set within {}
if {[info exists ::env(ROUTE_CHECK_BOX_UM)] && $::env(ROUTE_CHECK_BOX_UM) ne ""} {
  if {[llength $::env(ROUTE_CHECK_BOX_UM)] != 4} {
    error "ROUTE_CHECK_BOX_UM is '$::env(ROUTE_CHECK_BOX_UM)', not four coordinates."
  }
  set within [lmap c $::env(ROUTE_CHECK_BOX_UM) {expr {round($c * $dbu)}}]
}
set part $::env(REPORTS_DIR)/6_route_check_part_$part_index.rpt
set tiles_report $::env(REPORTS_DIR)/6_route_check_tiles.rpt
set tile_marks [dict create]
if {[info exists ::env(ROUTE_CHECK_MARKS)] && $::env(ROUTE_CHECK_MARKS) ne ""} {
  set stream [open $::env(ROUTE_CHECK_MARKS) r]
  while {[gets $stream line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(.+?) \| (srcs:.*?) \| (bbox = .*)$} [string trim $line] -> type sources bbox]} {
      error "Unparsed line in $::env(ROUTE_CHECK_MARKS): $line"
    }
    dict set tile_marks [list $type $sources $bbox] 1
  }
  close $stream
  utl::info FLW 985 "[dict size $tile_marks] places listed in $::env(ROUTE_CHECK_MARKS)\
    ([count_types $tile_marks])."
} elseif {$step eq "confirm"} {
  if {![file exists $tiles_report]} {
    error "No $tiles_report to check again."
  }
  read_marks $tiles_report tile_marks
} else {
  set all [open $tiles_report w]
  set boxes 0
  for {set x [$die xMin]} {$x < [$die xMax]} {incr x $tile} {
    for {set y [$die yMin]} {$y < [$die yMax]} {incr y $tile} {
      set box [list [expr {max([$die xMin], $x - $dbu)}] [expr {max([$die yMin], $y - $dbu)}] \
        [expr {min([$die xMax], $x + $tile + $dbu)}] [expr {min([$die yMax], $y + $tile + $dbu)}]]
      if {$within ne "" && ([lindex $box 2] < [lindex $within 0] || [lindex $box 0] > [lindex $within 2]
                            || [lindex $box 3] < [lindex $within 1] || [lindex $box 1] > [lindex $within 3])} {
        continue
      }
      check_box $box $all $part
      incr boxes
    }
  }
  close $all
  if {$boxes == 0} {
    error "The router's check ran on no tile."
  }
  read_marks $tiles_report tile_marks
  utl::info FLW 985 "The router's check over $boxes tiles of the final database marked [dict size $tile_marks] places\
    ([count_types $tile_marks])."
}

if {$step eq "tiles"} {
  file delete -force $part
} else {
  # MARKS CHECKED AGAIN
  # Marks are gathered in order of position into groups whose bounding box
  # stays within the confirm size, and each group's box, grown by 10 nm so that
  # a zero-area mark has an area, is checked alone.
  set places {}
  foreach key [dict keys $tile_marks] {
    set bbox [lindex $key 2]
    if {![regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $bbox -> x1 y1 x2 y2 layer]} {
      error "Unparsed box: $bbox"
    }
    lappend places [list $x1 $y1 $x2 $y2]
  }
  set places [lsort -real -index 1 [lsort -real -index 0 $places]]
  set groups {}
  set group {}
  foreach place $places {
    lassign $place x1 y1 x2 y2
    if {$group ne ""} {
      lassign $group gx1 gy1 gx2 gy2
      set ux1 [expr {min($gx1, $x1)}]
      set uy1 [expr {min($gy1, $y1)}]
      set ux2 [expr {max($gx2, $x2)}]
      set uy2 [expr {max($gy2, $y2)}]
      if {$ux2 - $ux1 <= $confirm && $uy2 - $uy1 <= $confirm} {
        set group [list $ux1 $uy1 $ux2 $uy2]
        continue
      }
      lappend groups $group
    }
    set group $place
  }
  if {$group ne ""} {
    lappend groups $group
  }

  set report $::env(REPORTS_DIR)/[expr {$parts > 1 ? "6_route_check_$part_index.rpt" : "6_route_check.rpt"}]
  set all [open $report w]
  set checked 0
  foreach group $groups index [lsearch -all $groups *] {
    if {$index % $parts != $part_index} {
      continue
    }
    set box [lmap c $group sign {-1 -1 1 1} {expr {round(($c + $sign * 0.01) * $dbu)}}]
    check_box $box $all $part
    incr checked
  }
  close $all
  file delete -force $part
  set marks [dict create]
  read_marks $report marks
  utl::info FLW 986 "Checked again in $checked of [llength $groups] boxes of at most $confirm um (part [expr {$part_index + 1}] of $parts),\
    [dict size $marks] places are marked again[expr {[dict size $marks] ? " ([count_types $marks])" : ""}]\
    of the [dict size $tile_marks] that the tiles marked."
  if {[dict size $marks] > 0} {
    foreach key [dict keys $marks] {
      puts "marked  [lindex $key 0]  [lindex $key 1]  [lindex $key 2]"
    }
    utl::error FLW 987 "The router's check marks [dict size $marks] places of the database ($report)."
  }
}
