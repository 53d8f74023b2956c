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

.PHONY: synth outline floorplan place cts global-route route final views check-floorplan placement-image layout-image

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
	$(ORFS) run RUN_SCRIPT=flow/scripts/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	grep -q "^write_db" $(LOGS)/4_2_shift_hold.log
	! grep -H "^\[ERROR\|^Error" $(LOGS)/4_2_shift_hold.log

# Detailed routing takes most of an hour, so it starts from a global route that has been read
global-route:
	$(ORFS) do-5_1_grt

route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final:
	$(ORFS) do-final do-gds

# VIEWS
# Timing views are written one mode and corner to a session, which also reports its timing
VIEW_MODES = func shift
VIEW_CORNERS = slow fast typical
TIMING_VIEWS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/copy_engine_$(mode)_$(corner).lib))

views: $(TIMING_VIEWS) $(VIEWS)/copy_engine.lef
	cp $(RESULTS)/6_final.gds $(VIEWS)/copy_engine.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/copy_engine.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/copy_engine.spef

$(VIEWS)/copy_engine_%.lib: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/scripts/view_timing.tcl flow/scripts/read_libs.tcl
	mkdir -p $(VIEWS)
	VIEWS_DIR=$(abspath $(VIEWS)) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(ORFS) run RUN_SCRIPT=flow/scripts/view_timing.tcl RUN_LOG_NAME_STEM=7_view_$*
	! grep -H "^\[ERROR\|^Error" $(LOGS)/7_view_$*.log
	test -s $@

$(VIEWS)/copy_engine.lef: $(RESULTS)/6_final.odb flow/scripts/view_lef.tcl
	mkdir -p $(VIEWS)
	VIEWS_DIR=$(abspath $(VIEWS)) $(ORFS) run RUN_SCRIPT=flow/scripts/view_lef.tcl RUN_LOG_NAME_STEM=7_view_lef
	grep -q "FLW-0966" $(LOGS)/7_view_lef.log

# CHECKS
check-floorplan:
	DATABASE=$(RESULTS)/3_place.odb CONFIG=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl

layout-image:
	klayout -zz -r flow/scripts/layout_image.py -rd gds=$(RESULTS)/6_final.gds \
	  -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd image=$(REPORTS)/layout.png

placement-image:
	DATABASE=$(RESULTS)/3_place.odb BOXES=$(REPORTS)/placement.boxes $(OPENROAD) flow/scripts/placement_boxes.tcl
	klayout -zz -r flow/scripts/save_image.py -rd boxes=$(REPORTS)/placement.boxes \
	  -rd image=$(REPORTS)/placement.png
