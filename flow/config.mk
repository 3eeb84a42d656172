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
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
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
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl

# DETAILED ROUTING
# First pass: detailed routing stops after its first iteration (about 100
# minutes on 8 threads at 133,000 cells, 39.7 GB), and antenna repair after
# it, which would route again, is left out. Each later iteration that rips up
# everything takes as long again; the routed database of this pass is the
# start for a repair by incremental routing.
export DETAILED_ROUTE_END_ITERATION = 0
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
