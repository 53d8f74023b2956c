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
# Every stage runs in order from the sources, so a clean checkout ends at GDS and the views.
# Each stage has a fixed thread count, so that a run repeats exactly: detailed routing, most
# of the run, takes 12 threads and leaves the machine's other cores free.
# The project's checks run whatever the verdict, and the target then fails with the sign-off.
signoff:
	$(MAKE) synth floorplan place cts global-route NUM_CORES=8
	$(MAKE) route NUM_CORES=12
	$(MAKE) final eco views NUM_CORES=8
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) -D final=$(ECO_VARIANT) --out build/signoff || status=$$?; \
	$(MAKE) own-checks xprop NUM_CORES=8 && exit $$status

# PROJECT CHECKS ON THE FINAL DATABASE
# The final database is the ECO variant's; the scan chains are those the flow run stitched
OWN_CHECKS = build/own-checks
HANDOFF_LEF = build/views/copy_engine.lef

.PHONY: own-checks check-clocks check-hold-buffers check-vt check-reservation scan-flush prove-shift-data

own-checks: check-clocks check-hold-buffers check-vt check-reservation scan-flush prove-shift-data

check-clocks:
	python3 -B scripts/check_clocks.py --database $(ECO_RESULTS)/6_final.odb --spef $(ECO_RESULTS)/6_final.spef \
	  --work $(OWN_CHECKS)/clocks

check-hold-buffers:
	python3 -B scripts/check_hold_buffers.py --database $(ECO_RESULTS)/6_final.odb --spef $(ECO_RESULTS)/6_final.spef \
	  --work $(OWN_CHECKS)/hold_buffers

check-vt:
	DATABASE=$(ECO_RESULTS)/6_final.odb $(OPENROAD) scripts/check_vt.tcl

check-reservation:
	DATABASE=$(ECO_RESULTS)/6_final.odb LEF=$(HANDOFF_LEF) $(OPENROAD) scripts/check_reservation.tcl

scan-flush:
	python3 -B scripts/scan_flush.py --netlist $(ECO_RESULTS)/6_final.v --chains $(ECO_REPORTS)/scan_chains.tsv \
	  --work $(OWN_CHECKS)/scan_flush

prove-shift-data:
	python3 -B scripts/prove_shift_data.py

# Slack on the paths that the specification names as risks, at SS, TT and FF in both modes
.PHONY: risks
risks:
	python3 -B scripts/report_risks.py --database $(ECO_RESULTS)/6_final.odb --spef $(ECO_RESULTS)/6_final.spef \
	  --work $(OWN_CHECKS)/risks

# The clock tree paths and port timing of the built Liberty views, for the integration notes
.PHONY: view-figures
view-figures:
	python3 -B scripts/view_figures.py --views $(VIEWS)

# IR feed points for the sign-off configuration, from the routed database
ir-sources:
	mkdir -p $(OWN_CHECKS)
	DATABASE=$(ECO_RESULTS)/6_final.odb OUTPUT=$(OWN_CHECKS)/ir_sources.toml $(OPENROAD) scripts/ir_sources.tcl
	cat $(OWN_CHECKS)/ir_sources.toml
