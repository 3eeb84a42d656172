# LIBRARIES AND DATABASE
foreach lib $::env(WINDOW_LIBS) {
  read_liberty $lib
}
read_db $::env(WINDOW_ODB)
source $::env(WINDOW_RC)

# CONSTRAINTS
set ::clock_tree_built 1
source constraints/meagre_wot_shift.sdc
source constraints/scan_ports.sdc
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# so with scan_en at 1 the chain's gated flops would have no clock and the
# paths into them none of the checks read here.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
# Extracted parasitics when a SPEF is given (a routed database), placement
# estimates otherwise.
if {[info exists ::env(WINDOW_SPEF)] && $::env(WINDOW_SPEF) ne ""} {
  read_spef $::env(WINDOW_SPEF)
} else {
  estimate_parasitics -placement
}

# CROSSINGS OF CHAIN 7
# The clk lockup latch feeds the first ref_clk flop, and the ref_clk lockup
# latch feeds the next clk flop. Each offset moves ref_clk's edges against
# clk's, and the worst setup and hold of the paths through the two latches
# are read at it.
set latches [get_cells {scan_lockup_7_clk scan_lockup_7_ref}]
if {[llength $latches] != 2} {
  error "shift_window: the two lockup latches of chain 7 are not in the database"
}
set out [open $::env(WINDOW_OUT) w]
puts $out "offset_ps,setup_ps,hold_ps"
foreach offset $::env(WINDOW_OFFSETS) {
  set rise [expr {$offset < 0 ? 10000 + $offset : $offset}]
  create_clock -name ref_clk -period 10000 -waveform [list $rise [expr {$rise + 5000}]] [get_ports ref_clk]
  set_propagated_clock [get_clocks ref_clk]
  set worst {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -through [get_pins -of_objects $latches -filter "direction == output"] -group_path_count 20]
    set slack 1e9
    foreach path $paths {
      set slack [expr {min($slack, [$path slack])}]
    }
    if {$paths eq ""} {
      error "shift_window: no $delay path through the lockup latches at offset $offset"
    }
    lappend worst [format %.1f [expr {$slack * 1e12}]]
  }
  puts $out "$offset,[join $worst ,]"
  flush $out
}
close $out
