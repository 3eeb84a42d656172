# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which is only
# known once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# REPAIR AND LEGALIZATION
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
