MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD_DIR ?= /var/cache/copy_engine/work/murphi
MODELS := chunk_protocol rx_pipeline

RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300

.PHONY: model clean FORCE

model: $(MODELS:%=run-%)

$(BUILD_DIR):
	mkdir -p $@

# VERIFIER BUILD
$(BUILD_DIR)/%.c: $(MODEL_DIR)/%.m | $(BUILD_DIR)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD_DIR)/%.verifier: $(BUILD_DIR)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# CHECK
# The verifier exits non-zero on a violated property, a deadlock or an unhit
# cover, and timeout gives 124, so any of them stops make here.
run-%: $(BUILD_DIR)/%.verifier FORCE
	@echo "model $*: checking, limit $(TIME_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD_DIR)/$*.log 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, time limit reached after $$elapsed s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD_DIR)/$*.log; then \
	  grep -A3 "error trace for\|not hit" $(BUILD_DIR)/$*.log | head -n 20; \
	  echo "model $*: FAIL (exit $$status), trace in $(BUILD_DIR)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD_DIR)/$*.log), $$elapsed s"

FORCE:

.SECONDARY:

clean:
	rm -f $(MODELS:%=$(BUILD_DIR)/%.c) $(MODELS:%=$(BUILD_DIR)/%.verifier) $(MODELS:%=$(BUILD_DIR)/%.log)
