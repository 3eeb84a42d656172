# CORES OF EACH CI PHASE
# Both phases fill the machine's 15 cores. The flow's stages run on their
# fixed 12 threads (FLOW_STAGE_CORES in flow/flow.mk), so CI places the
# design exactly as the release was placed, beside the 3 of the function
# groups; then the early sign-off takes 14 beside the floorplan check, which
# runs on one.
DESIGN_CORES = 3
EARLY_CORES = 14
CI_LOGS = build/ci

.PHONY: ci-design ci-place ci-early ci-floorplan-check

# CI
# The second phase starts only when both parts of the first have passed. A
# failing part lets its neighbour finish and then fails CI.
ci:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory -j 2 ci-design ci-place || status=1; \
	if [ $$status = 0 ]; then \
	  $(MAKE) --no-print-directory -j 2 ci-early ci-floorplan-check || status=1; \
	fi; \
	echo "ci: parts"; cat $(CI_LOGS)/parts.txt; \
	exit $$status

# PARTS
# A part writes its own log, printed whole under a lock when the part ends, so
# that parts running side by side never interleave.
define ci_part
@echo "ci: $(1) started on $(3) threads, log in $(CI_LOGS)/$(1).log"
@start=$$(date +%s); status=0; \
{ $(2); } > $(CI_LOGS)/$(1).log 2>&1 || status=$$?; \
end=$$(date +%s); seconds=$$(( end - start )); \
if [ $$status = 0 ]; then result=passed; else result="FAILED with exit $$status"; fi; \
line=$$(printf '%-16s %s in %d:%02d, %s threads, %s to %s' $(1) "$$result" $$((seconds / 60)) $$((seconds % 60)) \
  $(3) "$$(date -u -d @$$start +%T)" "$$(date -u -d @$$end +%T)"); \
flock $(CI_LOGS)/print.lock sh -c 'echo "===== ci: $$1"; cat "$$2"; echo "===== ci: end of $$3"' part "$$line" $(CI_LOGS)/$(1).log $(1); \
echo "$$line" >> $(CI_LOGS)/parts.txt; \
exit $$status
endef

# The function groups of sign-off, then the two own tests that observe the
# mutants sign-off's two-state bench cannot: the gate check bound into the
# clock gates (make bench, held to its listed misses by make bench-listed,
# with its failing case) and the four-state reset check (make fourstate).
# Then the 850 MHz stage stamps against flow/stage_stamps.txt, with their
# failing case. Speed grade g1000 is deferred, and its patches apply to the
# RTL of commit 0e70370, so its checks are not run here.
STAMPS_CI = stamps-check stamps-check-bad
ci-design:
	$(call ci_part,design,$(DESIGN_RUN) && $(MAKE) --no-print-directory -j1 bench-listed bench-listed-bad fourstate $(STAMPS_CI),$(DESIGN_CORES))

# The flow's makes take several stages as goals at once, so they must run with
# -j1 and never take a slot of this make's jobserver.
ci-place:
	$(call ci_part,place,$(MAKE) --no-print-directory -j1 place,$(FLOW_STAGE_CORES))

ci-early:
	$(call ci_part,early,$(EARLY_RUN),$(EARLY_CORES))

# The floorplan check, on one core.
ci-floorplan-check:
	$(call ci_part,floorplan-check,$(FLOORPLAN_CHECK_RUN),1)
