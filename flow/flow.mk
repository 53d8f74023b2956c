FLOW_VARIANT ?= base
WORK_HOME ?= build/flow
NUM_CORES ?= 4

# The platform sets DONT_USE_CELLS with '=', so only the command line reaches it.
# DFFHQx4 has no scan twin, so flops must map to DFFHQNx1 to x3.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

RESULTS = $(WORK_HOME)/results/asap7/copy_engine/$(FLOW_VARIANT)
LOGS = $(WORK_HOME)/logs/asap7/copy_engine/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/asap7/copy_engine/$(FLOW_VARIANT)
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
VIEWS = build/views

# A view left behind by a failed session would look up to date
.DELETE_ON_ERROR:

.PHONY: synth outline floorplan place cts global-route route final views check-floorplan placement-image layout-image \
        floorplan-image

# STAGES
# The SDC is read with its patterns only here, so a name that matches nothing shows in this log
synth:
	$(ORFS) synth
	test -f $(LOGS)/1_synth.log
	! grep -H "STA-03[0-9][0-9].* not found" $(LOGS)/1_synth.log

outline:
	RESULTS_DIR=$(RESULTS) $(OPENROAD) flow/scripts/outline.tcl

floorplan:
	$(ORFS) do-floorplan

place:
	$(ORFS) do-place

cts:
	$(ORFS) do-cts
	HOLD_MODE=func HOLD_INPUT=4_1_cts HOLD_OUTPUT=4_2_func_hold \
	  $(ORFS) run RUN_SCRIPT=flow/scripts/hold_endpoints.tcl RUN_LOG_NAME_STEM=4_2_func_hold
	grep -q "^write_db" $(LOGS)/4_2_func_hold.log
	! grep -H "^\[ERROR\|^Error" $(LOGS)/4_2_func_hold.log
	HOLD_MODE=shift HOLD_INPUT=4_2_func_hold HOLD_OUTPUT=4_cts \
	  $(ORFS) run RUN_SCRIPT=flow/scripts/hold_endpoints.tcl RUN_LOG_NAME_STEM=4_3_shift_hold
	grep -q "^write_db" $(LOGS)/4_3_shift_hold.log
	! grep -H "^\[ERROR\|^Error" $(LOGS)/4_3_shift_hold.log

# Detailed routing takes most of an hour, so it starts from a global route that has been read
global-route:
	$(ORFS) do-5_1_grt

route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final:
	$(ORFS) do-final do-gds

# ECO
# The routed database is timed in each mode and corner alone, and the listed hold misses,
# setup misses and leftover scan_out tie cells are mended in one session, a route session
# routes the changed nets again and writes the ECO variant's 6_1_fill.odb, and the stock final
# stages then report, extract and stream it.
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(WORK_HOME)/results/asap7/copy_engine/$(ECO_VARIANT)
ECO_LOGS = $(WORK_HOME)/logs/asap7/copy_engine/$(ECO_VARIANT)
ECO_LISTS = $(WORK_HOME)/objects/asap7/copy_engine/$(ECO_VARIANT)/eco
ECO_REPORTS = $(WORK_HOME)/reports/asap7/copy_engine/$(ECO_VARIANT)
ECO_SCANS = $(foreach mode,func shift,$(foreach corner,slow typical fast,$(ECO_LISTS)/$(mode)_$(corner).txt))
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(ECO_VARIANT) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" ECO_SOURCE=$(abspath $(RESULTS))

# The ECO session makes the changes and takes the wires off the nets to route; the route session
# holds every net that keeps its wires as fixed metal and routes the rest. Where the router's
# rule check then finds markers between a routed net and held metal, their nets are listed and
# both sessions run again with them, at most three rounds.
ECO_MARKER_NETS = $(ECO_LISTS)/marker_nets.txt
ECO_SESSION = ECO_LISTS=$(abspath $(ECO_LISTS)) ECO_CHAINS=$(abspath $(REPORTS))/scan_chains.tsv \
	  ECO_MARKER_NETS=$(abspath $(ECO_MARKER_NETS)) $(ORFS_ECO) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
ECO_ROUTE = ECO_MARKER_NETS=$(abspath $(ECO_MARKER_NETS)) \
	  $(ORFS_ECO) run RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route

.PHONY: eco eco-scans
eco-scans: $(ECO_SCANS)

eco: $(ECO_SCANS) $(REPORTS)/scan_chains.tsv flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/route_markers.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $(ECO_MARKER_NETS) $(ECO_RESULTS)/6_1_fill.odb
	for round in 1 2 3; do \
	  $(ECO_SESSION) || exit 1; \
	  grep -q "^\[INFO FLW-1006\]" $(ECO_LOGS)/6_0_eco.log || exit 1; \
	  ! grep -H "^\[ERROR\|^Error" $(ECO_LOGS)/6_0_eco.log || exit 1; \
	  cp $(ECO_LOGS)/6_0_eco.log $(ECO_LOGS)/6_0_eco_round$$round.log; \
	  if $(ECO_ROUTE); then break; fi; \
	  cp $(ECO_LOGS)/6_0_eco_route.log $(ECO_LOGS)/6_0_eco_route_round$$round.log; \
	  grep -q "^\[ERROR FLW-1026\]" $(ECO_LOGS)/6_0_eco_route.log || exit 1; \
	  if [ $$round = 3 ]; then echo "eco: spacing markers left after three rounds"; exit 1; fi; \
	done
	grep -q "^\[INFO FLW-1027\]" $(ECO_LOGS)/6_0_eco_route.log
	! grep -H "^\[ERROR\|^Error" $(ECO_LOGS)/6_0_eco_route.log
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(ECO_LISTS)/%.txt: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/scripts/eco_scan.tcl flow/scripts/read_libs.tcl
	mkdir -p $(ECO_LISTS) $(ECO_LOGS)
	ECO_MODE=$(word 1,$(subst _, ,$*)) ECO_CORNER=$(word 2,$(subst _, ,$*)) ECO_LIST=$(abspath $@) \
	  $(ORFS_ECO) run RUN_SCRIPT=flow/scripts/eco_scan.tcl RUN_LOG_NAME_STEM=6_0_scan_$*
	grep -q "^\[INFO FLW-1000\]" $(ECO_LOGS)/6_0_scan_$*.log
	! grep -H "^\[ERROR\|^Error" $(ECO_LOGS)/6_0_scan_$*.log

# VIEWS
# The views are written from the ECO variant's final database. Timing views are written one
# mode and corner to a session, which also reports its timing, and the slow session of each
# mode writes that mode's SDC.
VIEW_MODES = func shift
VIEW_CORNERS = slow typical fast
TIMING_VIEWS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/copy_engine_$(mode)_$(corner).lib))
MODE_CONSTRAINTS = $(foreach mode,$(VIEW_MODES),$(VIEWS)/copy_engine_$(mode).sdc)
CORNER_PARASITICS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/copy_engine_$(corner).spef)

views: $(TIMING_VIEWS) $(MODE_CONSTRAINTS) $(CORNER_PARASITICS) $(VIEWS)/copy_engine.lef $(VIEWS)/copy_engine.gds \
       $(VIEWS)/copy_engine.v $(VIEWS)/copy_engine_scan_chains.tsv

$(VIEWS)/copy_engine_%.lib: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef flow/scripts/view_timing.tcl flow/scripts/read_libs.tcl
	mkdir -p $(VIEWS)
	VIEWS_DIR=$(abspath $(VIEWS)) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(ORFS_ECO) run RUN_SCRIPT=flow/scripts/view_timing.tcl RUN_LOG_NAME_STEM=7_view_$*
	! grep -H "^\[ERROR\|^Error" $(ECO_LOGS)/7_view_$*.log
	test -s $@

$(VIEWS)/copy_engine_%.sdc: $(VIEWS)/copy_engine_%_slow.lib
	test -s $@

# The kit's extraction rules hold a single corner, so the flow extracts once, and each corner's
# SPEF is that extraction under the corner's name.
$(VIEWS)/copy_engine_%.spef: $(ECO_RESULTS)/6_final.spef
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/copy_engine.gds: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/copy_engine.v: $(ECO_RESULTS)/6_final.v
	mkdir -p $(VIEWS)
	cp $< $@

# The chains are stitched in the flow run, and the ECO writes their table again after its scan hops
$(VIEWS)/copy_engine_scan_chains.tsv: $(ECO_REPORTS)/scan_chains.tsv
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/copy_engine.lef: $(ECO_RESULTS)/6_final.odb flow/scripts/view_lef.tcl
	mkdir -p $(VIEWS)
	VIEWS_DIR=$(abspath $(VIEWS)) $(ORFS_ECO) run RUN_SCRIPT=flow/scripts/view_lef.tcl RUN_LOG_NAME_STEM=7_view_lef
	grep -q "FLW-0966" $(ECO_LOGS)/7_view_lef.log

# COMMITTED VIEWS
# The LEF and Liberty views are committed in views/, and sign-off compares them with a fresh build
.PHONY: committed-views
committed-views: $(TIMING_VIEWS) $(VIEWS)/copy_engine.lef
	mkdir -p views
	cp $^ views/

# CHECKS
check-floorplan: DATABASE ?= $(RESULTS)/3_place.odb
check-floorplan:
	DATABASE=$(DATABASE) CONFIG=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl

layout-image:
	mkdir -p $(REPORTS)
	DATABASE=$(ECO_RESULTS)/6_final.odb BOXES=$(REPORTS)/layout.boxes $(OPENROAD) flow/scripts/floorplan_boxes.tcl
	klayout -zz -r flow/scripts/layout_image.py -rd gds=$(ECO_RESULTS)/6_final.gds \
	  -rd boxes=$(REPORTS)/layout.boxes -rd image=$(REPORTS)/layout.png -rd size=1000

placement-image:
	DATABASE=$(RESULTS)/3_place.odb BOXES=$(REPORTS)/placement.boxes $(OPENROAD) flow/scripts/placement_boxes.tcl
	klayout -zz -r flow/scripts/save_image.py -rd boxes=$(REPORTS)/placement.boxes \
	  -rd image=$(REPORTS)/placement.png

# Any database from the floorplan on serves, so the picture can come before routing
floorplan-image: DATABASE ?= $(ECO_RESULTS)/6_final.odb
floorplan-image:
	mkdir -p $(REPORTS)
	DATABASE=$(DATABASE) BOXES=$(REPORTS)/floorplan.boxes $(OPENROAD) flow/scripts/floorplan_boxes.tcl
	klayout -zz -r flow/scripts/floorplan_image.py -rd boxes=$(REPORTS)/floorplan.boxes \
	  -rd image=$(REPORTS)/floorplan.png -rd size=600
