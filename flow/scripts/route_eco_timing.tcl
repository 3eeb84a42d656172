# EXTRACTED PARASITICS AND TIMING STATE FOR THE ECO SESSIONS
# Sourced by flow/scripts/route_eco.tcl and flow/scripts/route_eco_splice.tcl.
# Both corners read the one extraction, as sign-off's parasitics do.
# Extraction rewrites the wires of the database in its own order (see
# route_eco_extract.tcl), so a session extracts only after it has written
# its database, or reads a SPEF from a session that writes none.
define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc read_extraction {name} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc report_state {when} {
  utl::info FLW 960 "$when: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
    slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

# The worst setup and hold slack of every loaded corner, in ps, for
# route-eco-timing in flow/flow.mk (scripts/eco_timing_state.sh reads it):
# written by each splice after its extraction, and by route_eco.tcl when it
# changes nothing.
proc write_state {} {
  set stream [open $::env(RESULTS_DIR)/6_1_eco_state.txt w]
  puts $stream "setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e12}]] hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
  close $stream
}
