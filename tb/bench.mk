# TOP-LEVEL TESTBENCH
BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 1.176
BENCH_ICG_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL = rtl/wot_pkg.sv $(filter-out rtl/wot_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard models/*.v))
BENCH_TB = tb/meagre_wot_tb.sv tb/meagre_wot_assert.sv
BENCH_BIN = $(BENCH_DIR)/obj/Vmeagre_wot_tb

BENCH_RUNS = \
  "+test=workload +seed=1" \
  "+test=latency" \
  "+test=ordering +seed=2" \
  "+test=window +seed=3" \
  "+test=parking +seed=4" \
  "+test=credits +seed=5" \
  "+test=completions +seed=6" \
  "+test=errors +seed=7" \
  "+test=power +seed=8" \
  "+test=config +seed=9" \
  "+test=resets +seed=10" \
  "+test=random +seed=11"

.PHONY: bench bench-build fourstate

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(wildcard tb/*.sv) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module meagre_wot_tb -Itb --Mdir $(BENCH_DIR)/obj -o Vmeagre_wot_tb \
	  $(BENCH_RTL) $(BENCH_ICG_MODEL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line, apart from the simulator's own report, is BENCH PASS.
bench: $(BENCH_BIN)
	@failed=0; \
	for args in $(BENCH_RUNS); do \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$name.log; then result=pass; \
	  else result=FAIL; failed=1; fi; \
	  printf '%-28s %-5s %6.1f s\n' "$$name" "$$result" $$(awk -v a="$$start" -v b="$$end" 'BEGIN { print b - a }'); \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/*.log; \
	exit $$failed

fourstate:
	scripts/fourstate_reset.sh
