# Meagre-WOT build, check and hand-off targets
SHELL := /bin/bash
CONFIG := signoff/meagre_wot.toml
export PYTHON_EXE ?= /opt/eda/bin/python

.PHONY: all ci lock design bench-signoff early floorplan-check signoff help
all: place

-include tb/bench.mk
-include model/model.mk
-include flow/flow.mk

# SIGN-OFF GROUPS USED BY CI
lock:
	signoff run $(CONFIG) --only lock --out build/signoff/lock

design:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/design

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

floorplan-check: place
	$(PYTHON_EXE) scripts/check_floorplan.py $(PLACED_ODB) flow/config.mk

ci: design place early floorplan-check

signoff:
	signoff run $(CONFIG) --out build/signoff/full

# LAYOUT PICTURE OF THE DETAILED PLACEMENT
picture: place-detail
	echo "read_db $(DETAIL_ODB); write_def build/flow/placed.def" | openroad -no_init -exit
	$(PYTHON_EXE) flow/scripts/picture.py build/flow/placed.def build/flow/placed.png
