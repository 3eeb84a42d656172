PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

# DESIGN
export DESIGN_NAME = meagre_wot
export DESIGN_NICKNAME = meagre_wot
export PLATFORM = asap7
# Stage reports come from our own scripts and sign-off; the stock ones take minutes a stage
export SKIP_REPORT_METRICS = 1
NUM_STREAMS ?= 24
export VERILOG_FILES = $(PROJECT_DIR)/rtl/wot_pkg.sv \
                       $(filter-out %/wot_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_TOP_PARAMS = NUM_STREAMS $(NUM_STREAMS)
export SDC_FILE = $(PROJECT_DIR)/constraints/meagre_wot.sdc
# The flow times the func constraints with scan_en and test_mode left free, so
# that shift paths get hold repair too; flow/flow.mk generates this file.
export FLOW_SDC_FILE = $(WORK_HOME)/meagre_wot_flow.sdc

# LIBRARIES AND CORNERS
# LVT gives the flops and the clock tree, RVT the bulk of the logic, SLVT is left for critical paths
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram_256x64 fakeregfile_128x64 fakeram7_256x32
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3 -m slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176
# The stock adder map gives ripple chains of FAx1 and HAxp5 that ABC can't restructure
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
export CORE_TARGET_UTILIZATION = 53
# Standard-cell area grew 14% from the floorplan's estimate to the routed
# design on route-10 (53% at the floorplan, 57.5% after the tree and repair),
# so the core is sized for that growth and the routed design lands at 53%.
export PLACE_GROWTH_PCT = 14
export CORE_TARGET_ASPECT = 1.6
export SPARE_AREA_PCT = 2.5
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/core_area.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/taps_release.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.10
# Spare clusters, then scan chains stitched by placement (spares.tcl sources stitch.tcl)
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export TNS_END_PERCENT = 100
# Setup fell from +0.16 ps after global route (route-2) to -27.5 ps at sign-off
# on the extracted route (route-3): repair keeps 20 ps in hand.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10
# Extracted slews on route-3 reached 384 ps against the 320 ps limit on nets
# that repair had left just under it: repair aims 20% below the limit.
export SLEW_MARGIN = 20

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_LEAF_SLEW_PS = 50
export SCAN_HOLD_MARGIN_PS = 20
export SCAN_HOLD_SAME_LEAF_PS = 12
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
# SLVT buffers keep the insertion delay near 350 ps at SS. The clock pin's
# BUFx2 driver sees the root's input, so the root is an x12 and not an x24.
# Clusters of up to 24 sinks within 30 um give each clock gate a single level
# of short leaves.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
                  -root_buf BUFx12f_ASAP7_75t_SL -distance_between_buffers 60 \
                  -sink_clustering_size 24 -sink_clustering_max_diameter 30

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/groute_layers.tcl
export GROUTE_SLEW_MARGIN = 35
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl

# DETAILED ROUTING
# The router runs its own iterations to convergence (the stock end iteration)
# and repairs antennas after it. A first iteration alone (route-3) left 50,208
# violations; each of the first three iterations reroutes every net.
# The router runs with jemalloc in place of the C library's allocator
# (flow/flow.mk, "MEMORY FOR DETAILED ROUTING"); this step stops the stage
# when the allocator is not mapped in the router's session.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_allocator.tcl
