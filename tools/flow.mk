# Implementation tools and stage rules

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
PICTURE_TOOL := openroad
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

BUILD_DIR ?= build/$(LEVEL)
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs

# The layout scripts read these
export LEVEL KIT TOP THREADS
export BUILD_DIR
export KIT_SETUP := flow/$(KIT)/setup.tcl
export FLOW_SDC := $(firstword $(wildcard constraints/$(KIT)/flow.sdc) $(BUILD_DIR)/provisional.sdc)
export DESIGN_FILE := designs/$(LEVEL).json
export RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE) 2>/dev/null)
export RTL_INCLUDES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc", [])))' $(DESIGN_FILE) 2>/dev/null)
export FLOW_HOME

SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
PNR_RUN = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_splash -threads $(THREADS)

# Inputs of each stage, besides the previous stage's result
SDC_FILES = $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard constraints/$(KIT)/*.sdc))
KIT_FILES = $(KIT_SETUP) flow/scripts/load.tcl $(SDC_FILES)
SYNTH_INPUTS = tools/synth.tcl $(KIT_SETUP) $(SDC_FILES) $(DESIGN_FILE) $(RTL_FILES)
FLOORPLAN_INPUTS = $(BUILD_DIR)/1_synth.v $(KIT_FILES) flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl \
	flow/$(KIT)/floorplan.tcl flow/$(KIT)/pdn.tcl
PLACE_INPUTS = $(BUILD_DIR)/2_floorplan.odb $(KIT_FILES) flow/scripts/place.tcl flow/scripts/scan_stitch.tcl
CTS_INPUTS = $(BUILD_DIR)/3_place.odb $(KIT_FILES) flow/scripts/cts.tcl flow/$(KIT)/clock.tcl
ROUTE_INPUTS = $(BUILD_DIR)/4_cts.odb $(KIT_FILES) flow/scripts/route.tcl
FINISH_INPUTS = $(BUILD_DIR)/5_route.odb $(KIT_FILES) flow/scripts/finish.tcl flow/scripts/merge_gds.py

# A stamp holds the hash of a stage's inputs and settings, and is rewritten only when that changes,
# so that stages follow content and not file dates.
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(LEVEL) $(KIT) $(TOP) $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) inputs changed"; fi
endef

$(STAMPS)/synth: $(SYNTH_INPUTS) FORCE
	$(stamp)
$(STAMPS)/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(stamp)
$(STAMPS)/place: $(PLACE_INPUTS) FORCE
	$(stamp)
$(STAMPS)/cts: $(CTS_INPUTS) FORCE
	$(stamp)
$(STAMPS)/route: $(ROUTE_INPUTS) FORCE
	$(stamp)
$(STAMPS)/finish: $(FINISH_INPUTS) FORCE
	$(stamp)

# Stages
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth
	@test -n "$(RTL_FILES)" || { echo "synth: no source files in $(DESIGN_FILE)"; exit 1; }
	@test -f "$(FLOW_SDC)" || { echo "synth: no constraints $(FLOW_SDC)"; exit 1; }
	$(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(LOGS)/synth.log
	cp $(BUILD_DIR)/synth.v $@

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	$(PNR_RUN) -log $(LOGS)/floorplan.log flow/scripts/floorplan.tcl > /dev/null 2>&1 \
		|| { tail -30 $(LOGS)/floorplan.log; exit 1; }
	@grep -E "^(floorplan|scan):" $(LOGS)/floorplan.log | grep -v "left out " || true

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place
	$(PNR_RUN) -log $(LOGS)/place.log flow/scripts/place.tcl > /dev/null 2>&1 \
		|| { tail -30 $(LOGS)/place.log; exit 1; }
	@grep -E "^(place|scan):" $(LOGS)/place.log || true

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts
	$(PNR_RUN) -log $(LOGS)/cts.log flow/scripts/cts.tcl > /dev/null 2>&1 \
		|| { tail -30 $(LOGS)/cts.log; exit 1; }
	@grep -E "^cts:" $(LOGS)/cts.log || true

$(BUILD_DIR)/5_route.odb: $(STAMPS)/route
	$(PNR_RUN) -log $(LOGS)/route.log flow/scripts/route.tcl > /dev/null 2>&1 \
		|| { tail -30 $(LOGS)/route.log; exit 1; }
	@grep -A 12 "GRT-0096" $(LOGS)/route.log > $(BUILD_DIR)/reports/route_layers.txt || true
	@grep -E "^route:" $(LOGS)/route.log || true

$(BUILD_DIR)/6_final.odb: $(STAMPS)/finish
	$(PNR_RUN) -log $(LOGS)/finish.log flow/scripts/finish.tcl > /dev/null 2>&1 \
		|| { tail -30 $(LOGS)/finish.log; exit 1; }
	$(KLAYOUT_PYTHON) flow/scripts/merge_gds.py $(BUILD_DIR) > $(LOGS)/merge_gds.log 2>&1 \
		|| { tail -20 $(LOGS)/merge_gds.log; exit 1; }
	@grep -h -E "^(finish|gds):" $(LOGS)/finish.log $(LOGS)/merge_gds.log || true

# Pictures from the placed and the final DEF
$(BUILD_DIR)/place.png: $(BUILD_DIR)/3_place.odb flow/scripts/picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/3_place.def PICTURE=$@ $(PICTURE_RUN) -log $(LOGS)/picture.log \
		flow/scripts/picture.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }
	@test -s $@ && echo "picture: $@"

$(BUILD_DIR)/final.png: $(BUILD_DIR)/6_final.odb flow/scripts/picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/6_final.def PICTURE=$@ $(PICTURE_RUN) -log $(LOGS)/picture_final.log \
		flow/scripts/picture.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/picture_final.log; exit 1; }
	@test -s $@ && echo "picture: $@"

FORCE:
.PHONY: FORCE
.DELETE_ON_ERROR:
