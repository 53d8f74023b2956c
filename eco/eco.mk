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

# ECO STAGE
# The registers whose next state differs between the base variant's synthesized netlist and the
# patched one are found by comparing the two. Each changed register gets a proved patch cell in
# the base variant's routed ECO database, and each new register its cone. The new variant is
# routed again where it changed, and the stock final stages report, extract and stream it.
LE_VARIANT = $(FLOW_VARIANT)_le
LE_BASE_NETLIST ?= $(RESULTS)/1_2_yosys.v
LE_RESULTS = $(WORK_HOME)/results/asap7/copy_engine/$(LE_VARIANT)
LE_LOGS = $(WORK_HOME)/logs/asap7/copy_engine/$(LE_VARIANT)
LE_REPORTS = $(WORK_HOME)/reports/asap7/copy_engine/$(LE_VARIANT)
LE_OBJECTS = $(WORK_HOME)/objects/asap7/copy_engine/$(LE_VARIANT)/link_enable
LE_CONES = $(LE_OBJECTS)/cones.tsv
LE_TIMING = $(foreach session,func_slow func_fast shift_fast,$(LE_OBJECTS)/timing_$(session).txt)
ORFS_LE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(LE_VARIANT) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

# The new paths are timed on placement parasitics before routing, so their hold margin covers
# what the routed wires can take away
LE_HOLD_MARGIN = 10

.PHONY: link-enable-eco le-eco-run link-enable-timing link-enable-flush

link-enable-eco: link-enable-synth
	$(MAKE) --no-print-directory le-eco-run

le-eco-run: $(LE_RESULTS)/6_final.odb link-enable-timing link-enable-flush
	@grep -h "FLW-1202\|FLW-1206\|FLW-1215\|FLW-1216\|FLW-1218" $(LE_LOGS)/6_0_link_enable.log
	@grep -h "FLW-1219\|FLW-1232\|FLW-1234\|DRT-0199" $(LE_LOGS)/6_0_link_enable_route.log | tail -6
	@for session in func_slow func_fast shift_fast; do \
	  printf "%-11s " $$session; grep -h "^worst slack" $(LE_LOGS)/7_le_timing_$$session.log | tr '\n' ' '; echo; \
	done

$(LE_OBJECTS)/base_netlist.tsv: $(LE_BASE_NETLIST) eco/dump_netlist.tcl
	mkdir -p $(LE_OBJECTS)
	LE_NETLIST=$(abspath $<) LE_DUMP=$(abspath $@) $(ORFS_LE) run RUN_SCRIPT=eco/dump_netlist.tcl RUN_LOG_NAME_STEM=6_0_dump_base
	grep -q "^\[INFO FLW-1101\]" $(LE_LOGS)/6_0_dump_base.log

$(LE_OBJECTS)/patched_netlist.tsv: $(LE_SYNTH_RESULTS)/1_2_yosys.v eco/dump_netlist.tcl
	mkdir -p $(LE_OBJECTS)
	LE_NETLIST=$(abspath $<) LE_DUMP=$(abspath $@) $(ORFS_LE) run RUN_SCRIPT=eco/dump_netlist.tcl RUN_LOG_NAME_STEM=6_0_dump_patched
	grep -q "^\[INFO FLW-1101\]" $(LE_LOGS)/6_0_dump_patched.log

# The routed database that the ECO changes, for the patches that read its nets
$(LE_OBJECTS)/routed_netlist.tsv: $(ECO_RESULTS)/6_final.odb eco/dump_netlist.tcl
	mkdir -p $(LE_OBJECTS)
	LE_DB=$(abspath $<) LE_DUMP=$(abspath $@) $(ORFS_LE) run RUN_SCRIPT=eco/dump_netlist.tcl RUN_LOG_NAME_STEM=6_0_dump_routed
	grep -q "^\[INFO FLW-1101\]" $(LE_LOGS)/6_0_dump_routed.log

# Each patch is proved by yosys sat before it is written to the cone file
$(LE_CONES): $(LE_OBJECTS)/base_netlist.tsv $(LE_OBJECTS)/patched_netlist.tsv $(LE_OBJECTS)/routed_netlist.tsv eco/changed_registers.py
	rm -rf $(LE_OBJECTS)/proofs
	python3 -B eco/changed_registers.py --base $(LE_OBJECTS)/base_netlist.tsv --patched $(LE_OBJECTS)/patched_netlist.tsv \
	  --routed $(LE_OBJECTS)/routed_netlist.tsv --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  --dont-use "$(DONT_USE_CELLS)" --proofs $(LE_OBJECTS)/proofs --cones $@.tmp > $(LE_OBJECTS)/changed_registers.txt; \
	  status=$$?; cat $(LE_OBJECTS)/changed_registers.txt; exit $$status
	mv $@.tmp $@

# The placement session places the new cells and takes the wires off the nets to route. The
# route holds every net that keeps its wires as fixed metal and routes the rest. Where the
# router's rule check then finds markers between a routed net and held metal, their nets are
# listed and both sessions run again with them, at most three rounds.
LE_MARKER_NETS = $(LE_OBJECTS)/marker_nets.txt
LE_PLACE = LE_SOURCE=$(abspath $(ECO_RESULTS)) LE_CONES=$(abspath $(LE_CONES)) LE_CHAINS=$(abspath $(REPORTS)/scan_chains.tsv) \
	  LE_CHAINS_OUT=$(abspath $(LE_REPORTS)/scan_chains.tsv) LE_HOLD_MARGIN=$(LE_HOLD_MARGIN) \
	  LE_MARKER_NETS=$(abspath $(LE_MARKER_NETS)) $(ORFS_LE) run RUN_SCRIPT=eco/link_enable.tcl RUN_LOG_NAME_STEM=6_0_link_enable
LE_ROUTE = LE_MARKER_NETS=$(abspath $(LE_MARKER_NETS)) \
	  $(ORFS_LE) run RUN_SCRIPT=eco/link_enable_route.tcl RUN_LOG_NAME_STEM=6_0_link_enable_route

$(LE_RESULTS)/6_1_fill.odb: $(LE_CONES) $(ECO_RESULTS)/6_final.odb $(REPORTS)/scan_chains.tsv eco/link_enable.tcl \
                            eco/link_enable_route.tcl eco/route_markers.tcl
	mkdir -p $(LE_RESULTS) $(LE_LOGS) $(LE_REPORTS)
	rm -f $(LE_MARKER_NETS) $@
	for round in 1 2 3; do \
	  $(LE_PLACE) || exit 1; \
	  grep -q "^\[INFO FLW-1218\]" $(LE_LOGS)/6_0_link_enable.log || exit 1; \
	  ! grep -H "^\[ERROR\|^Error" $(LE_LOGS)/6_0_link_enable.log || exit 1; \
	  cp $(LE_LOGS)/6_0_link_enable.log $(LE_LOGS)/6_0_link_enable_round$$round.log; \
	  if $(LE_ROUTE); then break; fi; \
	  cp $(LE_LOGS)/6_0_link_enable_route.log $(LE_LOGS)/6_0_link_enable_route_round$$round.log; \
	  grep -q "^\[ERROR FLW-1237\]" $(LE_LOGS)/6_0_link_enable_route.log || exit 1; \
	  if [ $$round = 3 ]; then echo "link enable: spacing markers left after three rounds"; exit 1; fi; \
	done
	grep -q "^\[INFO FLW-1220\]" $(LE_LOGS)/6_0_link_enable_route.log
	! grep -H "^\[ERROR\|^Error" $(LE_LOGS)/6_0_link_enable_route.log
	test -s $@

$(LE_RESULTS)/6_final.odb: $(LE_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/5_route.sdc $(LE_RESULTS)/5_route.sdc
	$(ORFS_LE) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# TIMING AFTER THE ECO
# One mode and corner a session, as sign-off times them. A list holds the endpoints under the
# flow's ECO margins, and any negative slack fails.
link-enable-timing: $(LE_TIMING)

$(LE_OBJECTS)/timing_%.txt: $(LE_RESULTS)/6_final.odb flow/scripts/eco_scan.tcl
	ECO_SOURCE=$(abspath $(LE_RESULTS)) ECO_MODE=$(word 1,$(subst _, ,$*)) ECO_CORNER=$(word 2,$(subst _, ,$*)) \
	  ECO_LIST=$(abspath $@).tmp $(ORFS_LE) run RUN_SCRIPT=flow/scripts/eco_scan.tcl RUN_LOG_NAME_STEM=7_le_timing_$*
	grep -q "^\[INFO FLW-1000\]" $(LE_LOGS)/7_le_timing_$*.log
	! grep -H "^\[ERROR\|^Error" $(LE_LOGS)/7_le_timing_$*.log
	! awk '$$3 < 0 {print "$*:", $$0; found = 1} END {exit !found}' $@.tmp
	mv $@.tmp $@

# SCAN FLUSH
link-enable-flush: $(LE_RESULTS)/6_final.odb
	python3 -B scripts/scan_flush.py --netlist $(LE_RESULTS)/6_final.v --chains $(LE_REPORTS)/scan_chains.tsv \
	  --work $(WORK_HOME)/../own-checks/$(LE_VARIANT)/scan_flush

# The sign-off's design file names the patched copy, with the rest as design.json has it
LE_DESIGN = build/link_enable/design.json

.PHONY: link-enable-design
link-enable-design: $(LE_DESIGN)

$(LE_DESIGN): $(LE_SOURCES)/.patched eco/design_paths.py
	python3 eco/design_paths.py design.json $(LE_SOURCES) > $@

# RELEASE 1.2 VIEWS
# The hand-off views of release 1.2 are written by the flow's own view rules from the ECO
# variant's final database, into a folder of their own, with the chain list that the ECO wrote.
# The LEF and Liberty views are committed in eco/views/, and the release's sign-off compares
# them with a fresh build.
LE_VIEWS = build/link_enable/views

.PHONY: link-enable-views link-enable-committed-views

link-enable-views:
	$(MAKE) --no-print-directory views ECO_VARIANT=$(LE_VARIANT) VIEWS=$(LE_VIEWS) REPORTS=$(LE_REPORTS)

link-enable-committed-views: link-enable-views
	mkdir -p eco/views
	cp $(LE_VIEWS)/copy_engine.lef $(LE_VIEWS)/copy_engine_*.lib eco/views/

# FOUR-STATE CHECK OF THE PATCHED RTL
# The project's xprop bench, run on the patched copy of the sources
.PHONY: link-enable-xprop
link-enable-xprop: link-enable-sources
	XPROP_SOURCES=$(abspath $(LE_SOURCES)) XPROP_WORK=$(abspath build/link_enable/xprop) scripts/xprop_check.sh
