SIGNOFF_CONFIG = signoff/copy_engine.toml

.DEFAULT_GOAL := ci

include flow/flow.mk

.PHONY: ci bench mutants model xprop test-model signoff

# CHECKS ON SOURCES
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff-mutants

test-model:
	python3 -m pytest -q model

model:
	$(MAKE) -C murphi model BUILD_DIR=$(CURDIR)/build/murphi

xprop:
	scripts/xprop_check.sh

# CONTINUOUS INTEGRATION
ci:
	bash .ci/steps

# FULL SIGN-OFF
signoff: final
	signoff run $(SIGNOFF_CONFIG) --out build/signoff
