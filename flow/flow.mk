FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/meagre_wot/base
FLOW_NUM_CORES ?= 8
FLOW_SEED ?= 1

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# SLVT is kept from synthesis and left to timing repair, to stay under the
# specification's share.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

ORFS_BASE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
            FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_NUM_CORES) OR_SEED=$(FLOW_SEED) \
            $(if $(NUM_STREAMS),NUM_STREAMS=$(NUM_STREAMS))
ORFS = $(ORFS_BASE) DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS_SYNTH = $(ORFS_BASE) DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)"

SYNTH_ODB = $(FLOW_RESULTS)/1_synth.odb
FLOORPLAN_ODB = $(FLOW_RESULTS)/2_floorplan.odb
PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
DETAIL_ODB = $(FLOW_RESULTS)/3_place.odb
CTS_ODB = $(FLOW_RESULTS)/4_cts.odb
ROUTE_ODB = $(FLOW_RESULTS)/5_route.odb
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb

.PHONY: synth floorplan place place-detail cts route final

synth: $(SYNTH_ODB)
floorplan: $(FLOORPLAN_ODB)
place: $(PLACED_ODB)
place-detail: $(DETAIL_ODB)
cts: $(CTS_ODB)
route: $(ROUTE_ODB)
final: $(FINAL_ODB)

# STAGES
$(SYNTH_ODB): $(wildcard rtl/*.sv) flow/config.mk flow/flow.mk
	$(ORFS_SYNTH) clean_synth
	$(ORFS_SYNTH) synth

# Stages read the constraints from the synthesis results, so a change to them
# restarts the flow at the floorplan with a fresh copy.
$(FLOORPLAN_ODB): $(SYNTH_ODB) constraints/meagre_wot.sdc flow/scripts/core_area.tcl flow/scripts/scan.tcl \
                  flow/scripts/floorplan.tcl flow/scripts/pins.tcl flow/scripts/pdn.tcl
	cp constraints/meagre_wot.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan

$(PLACED_ODB): $(FLOORPLAN_ODB) flow/scripts/spares.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(DETAIL_ODB): $(PLACED_ODB) flow/scripts/place_repair.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(CTS_ODB): $(DETAIL_ODB) flow/scripts/cts_repair.tcl
	$(ORFS) do-cts

$(ROUTE_ODB): $(CTS_ODB)
	$(ORFS) do-route

$(FINAL_ODB): $(ROUTE_ODB) flow/scripts/layer_rc.tcl
	$(ORFS) do-finish
