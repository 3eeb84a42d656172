# THE ROUTER'S CHECK OVER THE WHOLE FINAL DATABASE
# Run through the flow's environment (make route-check) on 6_final.odb.
# drt::check_drc takes memory in proportion to the area of its box (the whole
# die passed 40 GB on route-8, a 40 um square took 8 GB), so the die is
# checked in tiles of ROUTE_CHECK_TILE_UM (default 40 um), each with 1 um
# more on every side. The report is reports/6_route_check.rpt, which
# scripts/route_marks.py then judges against the GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round([expr {[info exists ::env(ROUTE_CHECK_TILE_UM)] ? $::env(ROUTE_CHECK_TILE_UM) : 40}] * $dbu)}]
set die [$block getDieArea]

# TILES
# ROUTE_CHECK_BOX_UM (x1 y1 x2 y2) checks only the tiles that meet that box.
set within {}
if {[info exists ::env(ROUTE_CHECK_BOX_UM)] && $::env(ROUTE_CHECK_BOX_UM) ne ""} {
  if {[llength $::env(ROUTE_CHECK_BOX_UM)] != 4} {
    error "ROUTE_CHECK_BOX_UM is '$::env(ROUTE_CHECK_BOX_UM)', not four coordinates."
  }
  set within [lmap c $::env(ROUTE_CHECK_BOX_UM) {expr {round($c * $dbu)}}]
}
set report $::env(REPORTS_DIR)/6_route_check.rpt
set part $::env(REPORTS_DIR)/6_route_check_part.rpt
set all [open $report w]
set boxes 0
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $tile} {
  for {set y [$die yMin]} {$y < [$die yMax]} {incr y $tile} {
    set box [list [expr {max([$die xMin], $x - $dbu)}] [expr {max([$die yMin], $y - $dbu)}] \
      [expr {min([$die xMax], $x + $tile + $dbu)}] [expr {min([$die yMax], $y + $tile + $dbu)}]]
    if {$within ne "" && ([lindex $box 2] < [lindex $within 0] || [lindex $box 0] > [lindex $within 2]
                          || [lindex $box 3] < [lindex $within 1] || [lindex $box 1] > [lindex $within 3])} {
      continue
    }
    file delete -force $part
    drt::check_drc -box $box -output_file $part
    if {![file exists $part]} {
      error "The router's check wrote no report for box $box."
    }
    set stream [open $part r]
    puts $all "# box [lmap c $box {expr {$c / double($dbu)}}]"
    puts -nonewline $all [read $stream]
    close $stream
    incr boxes
  }
}
close $all
file delete -force $part
if {$boxes == 0} {
  error "The router's check ran on no tile."
}

# VIOLATIONS
# Each is a 'violation type:' line, a 'srcs:' line and a 'bbox' line. A
# violation in the overlap of two tiles is counted once, by type, sources
# and box; any other line stops the session.
set found [dict create]
set types [dict create]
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
    if {![dict exists $found [list $type $sources $line]]} {
      dict set found [list $type $sources $line] 1
      dict incr types $type
    }
    set type ""
    set sources ""
    continue
  }
  error "Unparsed line in $report: $line"
}
close $stream

utl::info FLW 985 "The router's check over $boxes tiles of the final database marked [dict size $found] places\
  ([join [lmap {t n} $types {format "%s %d" $t $n}] {, }])."
