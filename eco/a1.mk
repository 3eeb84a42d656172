# A1 METAL-ONLY STEPPING
# A1_ODB is A0's final database, with its 6_final.sdc and spares.txt beside it,
# and A1_RTL the RTL that A0 was built from.
# The stepping, the patched sources and their synthesis all go under A1_WORK.
A1_ODB ?= build/flow/results/asap7/meagre_wot/base/6_final.odb
A1_SPARES ?= $(dir $(A1_ODB))spares.txt
A1_WORK ?= build/a1
A1_RTL ?= rtl
# A1's thread count is fixed with its line of make signoff (SIGNOFF_A1_CORES),
# the count that built release 1.0's A1.
A1_NUM_CORES ?= $(SIGNOFF_A1_CORES)
A1_REPAIR_ROUNDS ?= 4

A1_SOURCE = $(A1_WORK)/source
A1_FLOW = $(abspath $(A1_WORK)/flow)
A1_RESULTS = $(A1_FLOW)/results/asap7/meagre_wot/base
A1_REPORTS = $(A1_FLOW)/reports/asap7/meagre_wot/base
A1_FINAL_ODB = $(A1_RESULTS)/6_final.odb
A1_SYNTH = $(A1_RESULTS)/1_2_yosys.v
A1_PATCHES = eco/a1_admission.patch eco/a1_sticky.patch $(wildcard eco/a1_bench.patch)
A1_VERILOG = $(A1_SOURCE)/rtl/wot_pkg.sv $(filter-out %/wot_pkg.sv,$(sort $(wildcard $(A1_SOURCE)/rtl/*.sv)))

A1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
          DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(A1_FLOW) \
          FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(A1_NUM_CORES) OR_SEED=$(FLOW_SEED)
A1_ORFS_ECO = $(A1_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)"
A1_ORFS_SYNTH = $(A1_ORFS) DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)" VERILOG_FILES="$(abspath $(A1_VERILOG))"

.PHONY: a1 a1-source a1-synth a1-eco a1-trial
a1: a1-synth a1-eco
a1-source: $(A1_SOURCE)/design.json
a1-synth: $(A1_SYNTH)
a1-eco: $(A1_FINAL_ODB)

# PATCHED SOURCES
# The copy's design.json names the copy's own files, from the project's root.
$(A1_SOURCE)/design.json: $(A1_PATCHES) design.json $(wildcard $(A1_RTL)/*.sv tb/*.sv tb/*.svh models/*.v)
	rm -rf $(A1_SOURCE)
	mkdir -p $(A1_SOURCE)
	cp -r $(A1_RTL)/. $(A1_SOURCE)/rtl
	cp -r tb models design.json $(A1_SOURCE)
	for patch in $(A1_PATCHES); do patch -d $(A1_SOURCE) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|models)/#"$(A1_SOURCE)/\1/#; s#"tb"#"$(A1_SOURCE)/tb"#' $(A1_SOURCE)/design.json
	test -s $(A1_SOURCE)/rtl/meagre_wot.sv

# SYNTHESIS OF THE PATCHED RTL
# A new copy of the bench alone does not start synthesis again.
$(A1_SYNTH): eco/a1_admission.patch eco/a1_sticky.patch $(wildcard $(A1_RTL)/*.sv) flow/config.mk constraints/meagre_wot.sdc | $(A1_SOURCE)/design.json
	$(A1_ORFS_SYNTH) clean_synth
	$(A1_ORFS_SYNTH) synth
	test -s $@

# STEPPING ON A0'S ROUTED DATABASE
# The change session connects the spares (eco/a1_change.tcl, which runs the
# trial's changes) and routes the changed nets globally. The project's held
# routing and splice then route them in detail with every other net held.
# Marks that the router's check finds again where repair has rerouted their
# nets are checked again at the end in small boxes, as A0's whole-die check
# does (flow/scripts/route_check_full.tcl), and the build fails on any found
# there.
$(A1_FINAL_ODB): $(A1_ODB) eco/a1_change.tcl eco/a1_trial.tcl $(wildcard flow/scripts/route_eco_*.tcl)
	test -s $(A1_SPARES)
	test -s $(dir $(A1_ODB))6_final.sdc
	rm -f $(A1_RESULTS)/6_* $(A1_REPORTS)/6_*
	mkdir -p $(A1_RESULTS)
	cp $(A1_ODB) $(A1_RESULTS)/6_1_fill.odb
	cp $(dir $(A1_ODB))6_final.sdc $(A1_RESULTS)/6_1_fill.sdc
	cp $(A1_SPARES) $(A1_WORK)/a0_spares.txt
	A1_CHANGES="admission sticky" A1_OUT=$(A1_RESULTS)/6_1_a1 \
	  $(A1_ORFS_ECO) A1_ODB=$(A1_RESULTS)/6_1_fill.odb A1_SPARES=$(abspath $(A1_WORK)/a0_spares.txt) \
	  run RUN_SCRIPT=$(CURDIR)/eco/a1_change.tcl RUN_LOG_NAME_STEM=6_1_a1_change
	$(A1_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco_held.tcl RUN_LOG_NAME_STEM=6_1_a1_held
	$(A1_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco_splice.tcl RUN_LOG_NAME_STEM=6_1_a1_splice
	round=1; while true; do \
	  ECO_ROUND=$$round $(A1_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco_check.tcl RUN_LOG_NAME_STEM=6_1_a1_check_$$round || exit 1; \
	  test -e $(A1_RESULTS)/6_1_eco_repair.txt || exit 1; \
	  test -s $(A1_RESULTS)/6_1_eco_repair.txt || break; \
	  if [ $$round -gt $(A1_REPAIR_ROUNDS) ]; then echo "Violations remain after $(A1_REPAIR_ROUNDS) repair rounds."; exit 1; fi; \
	  $(A1_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco_repair.tcl RUN_LOG_NAME_STEM=6_1_a1_repair_$$round || exit 1; \
	  $(A1_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco_held.tcl RUN_LOG_NAME_STEM=6_1_a1_held_$$round || exit 1; \
	  $(A1_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco_splice.tcl RUN_LOG_NAME_STEM=6_1_a1_splice_$$round || exit 1; \
	  round=$$((round + 1)); \
	done
	cp $(A1_RESULTS)/6_1_fill.sdc $(A1_RESULTS)/6_final.sdc
	$(A1_ORFS_ECO) do-6_report do-gds
	for result in 6_final.odb 6_final.gds 6_final.v 6_final.sdc spares.txt; do test -s $(A1_RESULTS)/$$result || exit 1; done
	cat $(A1_REPORTS)/6_1_eco_persistent_*.txt > $(A1_REPORTS)/6_1_a1_persistent.txt
	if [ -s $(A1_REPORTS)/6_1_a1_persistent.txt ]; then \
	  ROUTE_CHECK_MARKS=$(A1_REPORTS)/6_1_a1_persistent.txt \
	    $(A1_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_check_full.tcl RUN_LOG_NAME_STEM=6_1_a1_route_check; fi

# SLACK OF THE CHANGED PATHS AT SS
# A0 is timed through the nets that A1 cuts, A1 through the nets that replace them.
A1_BASE_SPEF ?= $(dir $(A1_ODB))6_final.spef
A1_LOGS = $(A1_FLOW)/logs/asap7/meagre_wot/base

.PHONY: a1-slack
a1-slack: $(A1_FINAL_ODB)
	$(A1_ORFS) A1_SLACK_SIDE=A0 A1_SLACK_ODB=$(abspath $(A1_ODB)) A1_SLACK_SPEF=$(abspath $(A1_BASE_SPEF)) \
	  A1_SLACK_MAP=$(A1_RESULTS)/6_1_a1.map run RUN_SCRIPT=$(CURDIR)/eco/a1_slack.tcl RUN_LOG_NAME_STEM=a1_slack_A0
	grep -q '^slack done$$' $(A1_LOGS)/a1_slack_A0.log
	$(A1_ORFS) A1_SLACK_SIDE=A1 A1_SLACK_ODB=$(A1_FINAL_ODB) A1_SLACK_SPEF=$(A1_RESULTS)/6_final.spef \
	  A1_SLACK_MAP=$(A1_RESULTS)/6_1_a1.map run RUN_SCRIPT=$(CURDIR)/eco/a1_slack.tcl RUN_LOG_NAME_STEM=a1_slack_A1
	grep -q '^slack done$$' $(A1_LOGS)/a1_slack_A1.log
	grep -h '^slack ' $(A1_LOGS)/a1_slack_A0.log $(A1_LOGS)/a1_slack_A1.log

# OWN CHECKS ON A1
.PHONY: a1-scan-shift a1-clock-targets a1-fourstate
a1-scan-shift: $(A1_FINAL_ODB)
	SCAN_NETLIST=$(A1_RESULTS)/6_final.v SCAN_SEED=$(SCAN_SEED) SCAN_DIR=$(A1_WORK)/scan scripts/scan_shift.sh

a1-clock-targets: $(A1_FINAL_ODB)
	scripts/clock_targets.sh --odb $(A1_FINAL_ODB) --spef $(A1_RESULTS)/6_final.spef --out $(A1_WORK)/clock $(CLOCK_ARGS)

a1-fourstate: $(A1_SOURCE)/design.json
	FOURSTATE_RTL=$(A1_SOURCE)/rtl FOURSTATE_DIR=$(A1_WORK)/fourstate scripts/fourstate_reset.sh

# TRIAL
# The trial reads a finished database and never starts the flow, so A1_ODB
# must exist.
a1-trial:
	A1_WORK=$(abspath $(A1_WORK)/trial) A1_SPARES=$(abspath $(A1_SPARES)) \
	  $(if $(FLOW_HOME),FLOW_HOME=$(FLOW_HOME)) eco/a1_trial.sh $(abspath $(A1_ODB))
