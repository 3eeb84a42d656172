# ECO ON THE ROUTED DATABASE: A REPAIR ROUND
# Run through the flow's environment (make run RUN_SCRIPT=...) on the spliced
# 6_1_fill.odb when route_eco_check.tcl has listed nets in 6_1_eco_repair.txt.
# Takes the fillers out, takes the wires off the listed nets (the net routed in
# the last round and the held net that it meets, so that the router sees both
# as wires this time) and routes them globally, then writes the same files as
# the change session (route_eco.tcl): 6_1_eco_placed.odb and .def,
# 6_1_eco.guide and 6_1_eco_nets.txt, for route_eco_held.tcl and
# route_eco_splice.tcl. No cell changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]

set names {}
set stream [open $::env(RESULTS_DIR)/6_1_eco_repair.txt r]
while {[gets $stream name] >= 0} {
  if {$name ne ""} {
    lappend names $name
  }
}
close $stream
if {[llength $names] == 0} {
  error "6_1_eco_repair.txt lists no net."
}

remove_fillers
global_route -start_incremental
set stream [open $::env(RESULTS_DIR)/6_1_eco_nets.txt w]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "Net $name of 6_1_eco_repair.txt is not a signal net of 6_1_fill.odb."
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $stream $name
}
close $stream
utl::info FLW 976 "[llength $names] nets lose their wires and are routed again."
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/6_1_eco.guide
write_def $::env(RESULTS_DIR)/6_1_eco_placed.def
orfs_write_db $::env(RESULTS_DIR)/6_1_eco_placed.odb
