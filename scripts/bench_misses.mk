# BENCH WITH LISTED MISSES
# make bench fails while a listed miss stands, so this runs it, keeps its
# summary and accepts exactly the failures of tb/misses.txt.
.PHONY: bench-listed bench-listed-bad
bench-listed: $(BENCH_BIN)
	@$(MAKE) --no-print-directory bench > $(BENCH_DIR)/summary.txt 2>&1 || true
	@cat $(BENCH_DIR)/summary.txt
	scripts/bench_misses.sh $(BENCH_DIR) tb/misses.txt

# The same summary against a list without the misses must fail.
bench-listed-bad: bench-listed
	@list=$$(mktemp); trap 'rm -f "$$list"' EXIT; \
	grep '^#' tb/misses.txt > "$$list"; \
	if scripts/bench_misses.sh $(BENCH_DIR) "$$list"; then \
	  echo "bench-listed-bad: FAILED: the check passed with no misses listed" >&2; exit 1; \
	else \
	  echo "bench-listed-bad: passed: the check fails with no misses listed"; \
	fi
