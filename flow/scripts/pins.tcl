set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set slot [expr {$core_width / 8.0}]
set centre [expr {$core_x + $core_width / 2.0}]

proc port_names {pattern} {
  lmap port [get_ports $pattern] {get_full_name $port}
}

# FABRIC, NORTH
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$centre - 0.6}] [expr {$centre + 0.6}]] \
  -pin_names {clk rst_n}
set fabric [port_names {fab_*}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$core_x + 2.5 * $slot}] [expr {$core_x + 5.5 * $slot}]] \
  -pin_names $fabric

# PORTS, SOUTH, ONE SLOT EACH IN PORT ORDER
set widths {port_m2s_valid 1 port_m2s_tag 8 port_m2s_addr 44 port_m2s_data_id 12 port_m2s_opcode 4
            port_m2s_meta 2 port_m2s_credit 1 port_s2m_valid 1 port_s2m_tag 8 port_s2m_opcode 3}
for {set port 0} {$port < 8} {incr port} {
  set names {}
  dict for {bus width} $widths {
    for {set bit [expr {$port * $width}]} {$bit < ($port + 1) * $width} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  set slot_west [expr {$core_x + $port * $slot + 1.0}]
  set slot_east [expr {$core_x + ($port + 1) * $slot - 1.0}]
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $slot_west $slot_east] -pin_names $names
}

# REFERENCE CLOCK AND POWER FAILURE, WEST
set_io_pin_constraint -region left:* -pin_names {ref_clk ref_rst_n pwr_fail pwr_fail_done}

# SCAN AND TEST, EAST
set_io_pin_constraint -region right:* -pin_names [concat {scan_en test_mode} [port_names {scan_in* scan_out*}]]
