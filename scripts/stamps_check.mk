# STAGE STAMPS
# The 850 MHz stamps are made without running a stage and compared with
# flow/stage_stamps.txt. scripts/stage_stamps_check.sh --write renews it.
.PHONY: stamps-check stamps-check-bad
stamps-check:
	scripts/stage_stamps_check.sh

# The check in a copy of the project's files with one comment line added to
# the floorplan's grid script. It passes only when the check fails there and
# names the floorplan and no other stage.
stamps-check-bad:
	@set -euo pipefail; \
	copy=$$(mktemp -d "$${TMPDIR:-/tmp}/stamps-bad.XXXXXX"); trap 'rm -rf "$$copy"' EXIT; \
	git ls-files --cached --others --exclude-standard | tar -cf - -T - | tar -xf - -C "$$copy"; \
	test -s "$$copy/flow/scripts/pdn.tcl"; \
	echo "# stamps-check-bad" >> "$$copy/flow/scripts/pdn.tcl"; \
	status=0; "$$copy/scripts/stage_stamps_check.sh" > "$$copy/check.txt" 2>&1 || status=$$?; \
	cat "$$copy/check.txt"; \
	if [ $$status -eq 1 ] && grep -qx 'stage_stamps_check: FAILED: changed: floorplan' "$$copy/check.txt"; then \
	  echo "stamps-check-bad: passed: the check fails on the edited copy and names floorplan alone"; \
	else \
	  echo "stamps-check-bad: FAILED: exit $$status, the check did not name floorplan alone" >&2; exit 1; \
	fi
