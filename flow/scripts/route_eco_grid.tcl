# ECO ON THE ROUTED DATABASE: GRID STRAPS
# Run through the flow's environment (make run RUN_SCRIPT=...) on 6_1_fill.odb
# after the last splice: adds the half-pitch M8 straps of
# flow/scripts/pdn_straps_eco.tcl and writes 6_1_fill.odb again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] pdn_straps_eco.tcl]
pdn_straps_eco
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
