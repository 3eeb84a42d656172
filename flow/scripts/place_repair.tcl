# SETUP REPAIR AT BOTH CORNERS
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns

# SUPPLIES OF NEW BUFFERS
global_connect
