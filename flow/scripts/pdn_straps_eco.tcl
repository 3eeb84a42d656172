# METAL-ONLY GRID ECO: M8 STRAPS AT HALF PITCH
# Sourced on a routed database. The floorplan's grid (flow/scripts/pdn.tcl)
# has M7, M8 and M9 straps at a pitch of 21.6 um; static drop at the count
# banks' SRAMs in the middle rows was 3.018% on route-6 against the 3% limit,
# with the largest currents in the M8 spans between an M9 strap and the next
# M7 strap. No signal is routed above M7 (MAX_ROUTING_LAYER), so a second M8
# strap of each supply between two existing ones, joined to every M7 and M9
# strap of its net that it crosses by the grid's own via arrays, touches no
# signal wire: its V7 cuts sit inside the M7 strap's width, and V7, M8, V8
# carry no signal. Each new strap copies an existing one of its net (width,
# extent), moved by half the pitch; each via copies the via that the grid
# already uses at the same crossing.
proc pdn_straps_eco {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set added_straps 0
  set added_vias 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "pdn_straps_eco: no net $name" }
    set m7 {}
    set m8 {}
    set m9 {}
    set via78 ""
    set via89 ""
    set grid_wire ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layers [lmap b [$via getBoxes] { [$b getTechLayer] getName }]
          if {"M7" in $layers && "M8" in $layers} { set via78 $via }
          if {"M8" in $layers && "M9" in $layers} { set via89 $via }
          continue
        }
        if {[$box getWireShapeType] ne "STRIPE"} { continue }
        set layer [[$box getTechLayer] getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        switch $layer {
          M7 { lappend m7 $rect }
          M8 { lappend m8 $rect; set grid_wire $swire }
          M9 { lappend m9 $rect }
        }
      }
    }
    if {[llength $m8] < 2 || $via78 eq "" || $via89 eq ""} {
      error "pdn_straps_eco: $name has [llength $m8] M8 straps, via78 '$via78', via89 '$via89'"
    }
    set m8 [lsort -integer -index 1 $m8]
    set pitch [expr {[lindex $m8 1 1] - [lindex $m8 0 1]}]
    set half [expr {$pitch / 2}]
    set m8_layer [[ord::get_db_tech] findLayer M8]
    # Every existing strap and every new one must keep the pitch, or the
    # half-pitch copy would land on another strap.
    set new {}
    foreach rect $m8 {
      lassign $rect x0 y0 x1 y1
      foreach dy [list [expr {-$half}] $half] {
        set ny0 [expr {$y0 + $dy}]
        set ny1 [expr {$y1 + $dy}]
        if {$ny0 < [$core yMin] || $ny1 > [$core yMax]} { continue }
        set key "$ny0 $ny1"
        if {[lsearch -exact $new [list $x0 $ny0 $x1 $ny1]] >= 0} { continue }
        lappend new [list $x0 $ny0 $x1 $ny1]
      }
    }
    foreach rect $new {
      lassign $rect x0 y0 x1 y1
      odb::dbSBox_create $grid_wire $m8_layer $x0 $y0 $x1 $y1 STRIPE
      incr added_straps
      set cy [expr {($y0 + $y1) / 2}]
      foreach strap $m7 {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sy0 <= $y0 && $sy1 >= $y1 && $sx0 >= $x0 && $sx1 <= $x1} {
          odb::dbSBox_create $grid_wire $via78 [expr {($sx0 + $sx1) / 2}] $cy STRIPE
          incr added_vias
        }
      }
      foreach strap $m9 {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sy0 <= $y0 && $sy1 >= $y1 && $sx0 >= $x0 && $sx1 <= $x1} {
          odb::dbSBox_create $grid_wire $via89 [expr {($sx0 + $sx1) / 2}] $cy STRIPE
          incr added_vias
        }
      }
    }
  }
  utl::info FLW 980 "Grid ECO: $added_straps M8 straps and $added_vias vias added."
  return [list $added_straps $added_vias]
}
