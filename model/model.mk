# MURPHI MODELS

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_LIMIT := 300
MODEL_LOGS := $(MODEL_DIR)/messages.log $(MODEL_DIR)/pipeline.log

.PHONY: model
model: $(MODEL_LOGS)

# The generated checker takes no options, so the thread count is fixed when
# rumur writes the C. A run past the limit fails like a run that finds an
# error.
$(MODEL_LOGS): $(MODEL_DIR)/%.log: model/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/$* > $@.run 2>&1 || { grep -v Undefined $@.run | tail -n 60; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@
	grep "states," $@
