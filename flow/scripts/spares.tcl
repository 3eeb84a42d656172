set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_box [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# CELL AREA AND MACRO OUTLINES
set cell_area 0.0
set macro_boxes {}
set unit_centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {double($value) / $dbu}
    }]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^u_(admit|cfg)[./]} [$inst getName] -> unit]} {
    dict lappend unit_centres $unit [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

# Returns the point nearest to (x, y), on rings 1 um apart, that lies inside
# the core and at least 2 um clear of every macro.
proc clear_of_macros {macro_boxes core x y} {
  lassign $core core_x0 core_y0 core_x1 core_y1
  for {set radius 0.0} {$radius < 80.0} {set radius [expr {$radius + 1.0}]} {
    set steps [expr {max(1, int(8 * $radius))}]
    for {set step 0} {$step < $steps} {incr step} {
      set angle [expr {6.283185307 * $step / $steps}]
      set px [expr {$x + $radius * cos($angle)}]
      set py [expr {$y + $radius * sin($angle)}]
      if {$px < $core_x0 + 1 || $px > $core_x1 - 2 || $py < $core_y0 + 1 || $py > $core_y1 - 1} {
        continue
      }
      set free 1
      foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$px > $x0 - 2 && $px < $x1 + 2 && $py > $y0 - 2 && $py < $y1 + 2} {
          set free 0
          break
        }
      }
      if {$free} {
        return [list $px $py]
      }
    }
  }
  utl::error FLW 921 "No free site for a spare cluster near $x $y."
}

# CLUSTER SITES
# A square grid of pitch 40 um leaves every point within 28.3 um of a site.
# Sites that fall on a macro move out of it, so coverage is checked afterwards
# on a 2 um raster and a site is added at the worst point until it holds.
set columns [expr {int(ceil($core_width / 40.0))}]
set rows [expr {int(ceil($core_height / 40.0))}]
set sites {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$core_x + ($column + 0.5) * $core_width / $columns}]
    set y [expr {$core_y + ($row + 0.5) * $core_height / $rows}]
    lappend sites [clear_of_macros $macro_boxes $core_box $x $y]
  }
}
while 1 {
  set worst 0.0
  for {set x $core_x} {$x <= $core_x + $core_width} {set x [expr {$x + 2.0}]} {
    for {set y $core_y} {$y <= $core_y + $core_height} {set y [expr {$y + 2.0}]} {
      set nearest 1e9
      foreach site $sites {
        set nearest [expr {min($nearest, hypot([lindex $site 0] - $x, [lindex $site 1] - $y))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y]
      }
    }
  }
  if {$worst <= 29.0} {
    break
  }
  if {[llength $sites] > 4 * $columns * $rows} {
    utl::error FLW 922 [format "Spare clusters still leave a point %.1f um away." $worst]
  }
  lappend sites [clear_of_macros $macro_boxes $core_box {*}$worst_point]
}
set grid_sites [llength $sites]

# Both A1 changes land in admission and configuration, so each of those units
# gets two more clusters beside its centre of gravity.
dict for {unit points} $unit_centres {
  set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
  set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  lappend sites [clear_of_macros $macro_boxes $core_box [expr {$x - 6.0}] $y] \
    [clear_of_macros $macro_boxes $core_box [expr {$x + 6.0}] $y]
}

# CLUSTER CONTENTS
# The library has no MUX2, so AO22 stands in for it.
set gates {NAND2x1 NOR2x1 INVx1 INVx2 AOI22x1 OAI22x1 XOR2x1 AO22x1}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set gate_area 0.0
foreach gate $gates {
  set master [$db findMaster ${gate}_ASAP7_75t_R]
  set gate_area [expr {$gate_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set flop_area [expr {double([$flop_master getWidth]) * [$flop_master getHeight] / $dbu / $dbu}]
set target [expr {$cell_area * $::env(SPARE_AREA_PCT) / 100.0}]
set copies [expr {max(1, int(round(($target / [llength $sites] - 2 * $flop_area) / $gate_area)))}]

# INSERTION
# Gates and ties are dont_touch. The flops are left free because the clock
# tree builder stops on a dont_touch sink, and they join the tree and the chains.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
# global_connect skips dont_touch cells, so spares are joined to the supplies one by one.
set supply_net [$block findNet VDD]
set ground_net [$block findNet VSS]
set map [open $::env(RESULTS_DIR)/spares.txt w]
puts $map "# cluster x_um y_um cells"
set spare_area 0.0
set index 0
foreach site $sites {
  lassign $site x y
  set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  # One tie cell for the flops and one for each copy of the gates. A single
  # tie for the cluster drove 203 pins on route-3, 373 ps of slew at the fast
  # corner, and made each tie net one of the router's largest.
  set tie [odb::dbInst_create $block $tie_master "spare_${index}_tie"]
  set tie_net [odb::dbNet_create $block "spare_${index}_low"]
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1
  set cells [list [$tie getName]]
  set members [list $tie]
  for {set flop 0} {$flop < 2} {incr flop} {
    set inst [odb::dbInst_create $block $flop_master "spare_${index}_flop$flop"]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm D] connect $tie_net
    [$inst findITerm SI] connect $tie_net
    lappend cells [$inst getName]
    lappend members $inst
  }
  for {set copy 0} {$copy < $copies} {incr copy} {
    set tie [odb::dbInst_create $block $tie_master "spare_${index}_tie_$copy"]
    set tie_net [odb::dbNet_create $block "spare_${index}_low_$copy"]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1
    lappend cells [$tie getName]
    lappend members $tie
    foreach gate $gates {
      set inst [odb::dbInst_create $block [$db findMaster ${gate}_ASAP7_75t_R] "spare_${index}_${gate}_$copy"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
      lappend cells [$inst getName]
      lappend members $inst
    }
  }
  foreach inst $members {
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    [$inst findITerm VDD] connect $supply_net
    [$inst findITerm VSS] connect $ground_net
    $inst setDoNotTouch $keep
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts $map [format "%d %.2f %.2f %s" $index $x $y [join $cells " "]]
  incr index
}
close $map
global_connect
utl::info FLW 920 [format "Inserted %d spare clusters (%d on the grid), %.1f um2, %.2f%% of %.1f um2 of cells." \
  $index $grid_sites $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

source [file join [file dirname [info script]] stitch.tcl]
