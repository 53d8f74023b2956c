# RELEASE 1.2: LINK_ENABLE AS AN ECO
# The released RTL and flow stay as they are. The patch is applied to a copy of the sources,
# which is synthesized with the flow's own synthesis settings, and the ECO stage brings the
# changed logic into the routed database of release 1.1.
LE_PATCH = eco/link_enable.patch
LE_SOURCES = build/link_enable/src
LE_SYNTH_VARIANT = $(FLOW_VARIANT)_le_synth
LE_SYNTH_RESULTS = $(WORK_HOME)/results/asap7/copy_engine/$(LE_SYNTH_VARIANT)
LE_FILES = $(LE_SOURCES)/rtl/ce_pkg.sv $(filter-out %/ce_pkg.sv,$(sort $(wildcard $(LE_SOURCES)/rtl/*.sv)))

.PHONY: link-enable-sources link-enable-synth

link-enable-sources: $(LE_SOURCES)/.patched

$(LE_SOURCES)/.patched: $(LE_PATCH) $(wildcard rtl/*.sv tb/*.sv sim/*.v sim/*.sv) design.json
	rm -rf $(LE_SOURCES)
	mkdir -p $(LE_SOURCES)
	cp -r rtl tb sim design.json $(LE_SOURCES)/
	patch -d $(LE_SOURCES) -p1 --no-backup-if-mismatch < $(LE_PATCH)
	touch $@

# The file list is read after the copy exists, so synthesis runs in a second make
link-enable-synth: link-enable-sources
	$(MAKE) --no-print-directory le-synth-run

.PHONY: le-synth-run
le-synth-run:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(LE_SYNTH_VARIANT) \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" VERILOG_FILES="$(LE_FILES)" synth
	test -s $(LE_SYNTH_RESULTS)/1_synth.odb

# The sign-off's design file names the patched copy, with the rest as design.json has it
LE_DESIGN = build/link_enable/design.json

.PHONY: link-enable-design
link-enable-design: $(LE_DESIGN)

$(LE_DESIGN): $(LE_SOURCES)/.patched eco/design_paths.py
	python3 eco/design_paths.py design.json $(LE_SOURCES) > $@
