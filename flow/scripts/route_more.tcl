# MORE DETAILED ROUTING ON A ROUTED DATABASE
# Run through the flow's environment (make run RUN_SCRIPT=...), after
# 5_2_route.odb exists. Detailed routing reads the wires that are there, but
# its first iterations still work through every worker, at the pace of a full
# route (route-3, route-5). A snapshot of the database is written after every
# iteration into ROUTE_MORE_DIR, so a run that is stopped still leaves its
# last finished iteration; the result is 5_2_route_more.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set end_iteration [expr {[info exists ::env(ROUTE_MORE_END_ITERATION)] ? $::env(ROUTE_MORE_END_ITERATION) : 20}]
set snapshot_dir [expr {[info exists ::env(ROUTE_MORE_DIR)] ? $::env(ROUTE_MORE_DIR) : "$::env(RESULTS_DIR)/route_more"}]
file mkdir $snapshot_dir
# The router writes each snapshot as drt_iterN.odb in the working directory.
cd $snapshot_dir
set_debug_level DRT snapshot 1

set arguments [list -output_drc $::env(REPORTS_DIR)/5_2_route_more_drc.rpt \
  -output_maze $snapshot_dir/maze.log -or_seed 1 -droute_end_iter $end_iteration \
  -verbose 1 -drc_report_iter_step 5]
# The same arguments as the flow's detailed routing, but the iteration limit.
log_cmd detailed_route {*}$arguments

check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_more_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_more.odb
