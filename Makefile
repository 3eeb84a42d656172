# Meagre-WOT build, check and hand-off targets
SHELL := /bin/bash
CONFIG := signoff/meagre_wot.toml
export PYTHON_EXE ?= /opt/eda/bin/python

.PHONY: all ci lock design bench-signoff early floorplan-check final-check signoff help picture picture-final
all: place

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/views.mk
include tb/scan/scan.mk
include scripts/clock_targets.mk
include eco/a1.mk
include g1000/g1000.mk
include scripts/stamps_check.mk
include scripts/bench_misses.mk

# SIGN-OFF GROUPS USED BY CI
# ci.mk runs them in two phases side by side and sets their cores.
DESIGN_RUN = signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(DESIGN_CORES) --out build/signoff/design
EARLY_RUN = signoff run $(CONFIG) --early $(PLACED_ODB) -j $(EARLY_CORES) --out build/signoff/early
FLOORPLAN_CHECK_RUN = $(PYTHON_EXE) scripts/check_floorplan.py --projected $(PLACED_ODB) flow/config.mk

lock:
	signoff run $(CONFIG) --only lock --out build/signoff/lock

design:
	$(DESIGN_RUN)

early: place
	$(EARLY_RUN)

floorplan-check: place
	$(FLOORPLAN_CHECK_RUN)

include ci.mk

# WHOLE SIGN-OFF
# Once A0's final database is built, two lines run side by side on 8 and 7
# cores, each part even if an earlier one fails: A0's sign-off, its own
# checks (the router's whole-die check first) and A0's views with their
# check; and A1 (the stepping, its sign-off and checks) followed by A1's
# views. Each line writes its own log under build/signoff-lines.
# Both sign-off runs write their main figures into runs/signoff.csv
# (--record), which CI and a release compare with; commit it after the run.
OWN_CHECKS = route-check bench-listed fourstate scan-shift clock-targets final-check a1-trial
A1_CHECKS = a1-slack a1-scan-shift a1-fourstate a1-clock-targets
SIGNOFF_CORES = 8
SIGNOFF_A1_CORES = 7
SIGNOFF_LINES = build/signoff-lines

final-check: $(FINAL_ODB)
	$(PYTHON_EXE) scripts/check_floorplan.py $(FINAL_ODB) flow/config.mk

.PHONY: signoff-a0 signoff-a1
signoff: $(FINAL_ODB)
	rm -rf $(SIGNOFF_LINES)
	mkdir -p $(SIGNOFF_LINES)
	@status=0; \
	$(MAKE) --no-print-directory -j 2 -k signoff-a0 signoff-a1 || status=1; \
	cat $(SIGNOFF_LINES)/a0.log $(SIGNOFF_LINES)/a1.log; \
	grep -h "^FAILED" $(SIGNOFF_LINES)/*.log || true; \
	exit $$status

signoff-a0:
	@status=0; { \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/full || { status=1; echo "FAILED: A0 sign-off"; }; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -j1 FLOW_NUM_CORES=$(SIGNOFF_CORES) $$check || { status=1; echo "FAILED: $$check"; }; done; \
	$(MAKE) --no-print-directory -j1 views-a0 views-check || { status=1; echo "FAILED: A0 views"; }; \
	} > $(SIGNOFF_LINES)/a0.log 2>&1; exit $$status

signoff-a1:
	@status=0; { \
	$(MAKE) --no-print-directory -j1 a1 A1_NUM_CORES=$(SIGNOFF_A1_CORES) || { status=1; echo "FAILED: a1"; }; \
	signoff run signoff/meagre_wot_a1.toml -j $(SIGNOFF_A1_CORES) --record --out build/signoff/a1 || { status=1; echo "FAILED: A1 sign-off"; }; \
	for check in $(A1_CHECKS); do $(MAKE) --no-print-directory -j1 $$check || { status=1; echo "FAILED: $$check"; }; done; \
	$(MAKE) --no-print-directory -j1 views-a1 views-paths-a1 || { status=1; echo "FAILED: A1 views"; }; \
	} > $(SIGNOFF_LINES)/a1.log 2>&1; exit $$status

# LAYOUT PICTURE OF THE DETAILED PLACEMENT
picture: place-detail
	echo "read_db $(DETAIL_ODB); write_def build/flow/placed.def" | openroad -no_init -exit
	$(PYTHON_EXE) flow/scripts/picture.py build/flow/placed.def build/flow/placed.png

# LAYOUT PICTURE OF THE ROUTED DESIGN
# Drawn by OpenROAD with the supply nets hidden, since the grid hides the rest.
picture-final: $(FINAL_ODB)
	PICTURE_ODB=$(FINAL_ODB) PICTURE_PNG=$(FLOW_WORK)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/scripts/picture_routed.tcl
	test -s $(FLOW_WORK)/final.png
