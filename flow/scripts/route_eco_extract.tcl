# ECO ON THE ROUTED DATABASE: EXTRACTION BEFORE THE CHANGE
# Run through the flow's environment (make run RUN_SCRIPT=...) on 6_1_fill.odb.
# Writes 6_1_eco_before.spef and nothing else: extraction rewrites every wire
# of the database in its own order, which joins a router's separate segments
# into one path and drops the end extension of the inner ones in the DEF and
# GDS (route-7: 20 wire ends missing from the GDS), so the database that it
# ran on is not kept.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco_before.spef
