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

.PHONY: synth outline floorplan place cts route final check-floorplan placement-image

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

route:
	$(ORFS) do-route

final:
	$(ORFS) do-final

# CHECKS
check-floorplan:
	DATABASE=$(RESULTS)/3_place.odb CONFIG=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl

placement-image:
	DATABASE=$(RESULTS)/3_place.odb BOXES=$(REPORTS)/placement.boxes $(OPENROAD) flow/scripts/placement_boxes.tcl
	klayout -zz -r flow/scripts/save_image.py -rd boxes=$(REPORTS)/placement.boxes \
	  -rd image=$(REPORTS)/placement.png
