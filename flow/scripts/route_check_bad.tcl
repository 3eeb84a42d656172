# A REAL VIOLATION LEFT BY AN ECO, FOR THE WHOLE-DIE CHECK TO FIND
# Run by scripts/route_check_bad.sh on a copy of the final database: a new
# net gets one M3 wire beside a routed M3 wire of another net, 9 nm from its
# edge where the rule asks for 18, as an ECO that routed a net without the
# router would leave it. The wire's box goes to BAD_WIRE.
read_db $::env(BAD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m3 [$tech findLayer M3]
set width [$m3 getWidth]
set gap [expr {round(0.009 * $dbu)}]
set length [expr {round(1.0 * $dbu)}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# A vertical M3 segment of a signal net, at least 2 um long, within 20 um of
# the die centre, or else the nearest
set best {}
set near [expr {round(20.0 * $dbu)}]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] || [[odb::dbWirePathShape_layer_get $path_shape] getName] ne "M3"} {
        continue
      }
      set box [$shape getBox]
      if {[$box dy] < 2 * $length || [$box dx] != $width} {
        continue
      }
      set distance [expr {abs([$box xCenter] - $centre_x) + abs([$box yCenter] - $centre_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [$net getName] [$box xMin] [$box xMax] [$box yCenter]]
      }
    }
  }
  if {$best ne "" && [lindex $best 0] < $near} {
    break
  }
}
if {$best eq ""} {
  error "No M3 segment of 2 um found."
}
lassign $best distance victim x_min x_max y_centre

# The new wire, to the right of the segment
set x [expr {$x_max + $gap + $width / 2}]
set net [odb::dbNet_create $block eco_bad_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m3 ROUTED
$encoder addPoint $x [expr {$y_centre - $length / 2}]
$encoder addPoint $x [expr {$y_centre + $length / 2}]
$encoder end
set box [list [expr {($x - $width / 2) / double($dbu)}] [expr {($y_centre - $length / 2 - $width / 2) / double($dbu)}] \
  [expr {($x + $width / 2) / double($dbu)}] [expr {($y_centre + $length / 2 + $width / 2) / double($dbu)}]]
set out [open $::env(BAD_WIRE) w]
puts $out "M3 $box $victim"
close $out
puts "route_check_bad: M3 wire of eco_bad_wire at $box, [expr {$gap / double($dbu)}] um from $victim"
write_db $::env(BAD_ODB)
