# Implementation tools and stage rules

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
PICTURE_TOOL := openroad
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
export KLAYOUT_PYTHON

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

# Hooks that the layout scripts source for the router's own settings and options
export FLOW_HOOKS := tools/hooks

SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
PNR_RUN = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)
PICTURE_RUN = $(KLAYOUT_PYTHON)
OVERFLOW_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_splash -threads $(THREADS)

# The open extractor, which sign-off also uses, reads each routed stage's DEF
EXTRACT_TOOL := openroad
export EXTRACT_RUN = $(EXTRACT_TOOL) -exit -no_splash -threads $(THREADS)

# Inputs of each stage, besides the previous stage's result
SDC_FILES = $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard constraints/$(KIT)/*.sdc))
KIT_FILES = $(KIT_SETUP) flow/scripts/load.tcl flow/scripts/overflow.tcl flow/scripts/extract.tcl $(SDC_FILES) $(wildcard $(FLOW_HOOKS)/*.tcl)
SYNTH_INPUTS = tools/synth.tcl $(KIT_SETUP) $(SDC_FILES) $(DESIGN_FILE) $(RTL_FILES)
FLOORPLAN_INPUTS = $(BUILD_DIR)/1_synth.v $(KIT_FILES) flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl \
	flow/$(KIT)/floorplan.tcl flow/$(KIT)/pdn.tcl $(wildcard flow/$(KIT)/pins.tcl)
PLACE_INPUTS = $(BUILD_DIR)/2_floorplan.odb $(KIT_FILES) flow/scripts/place.tcl flow/scripts/scan_stitch.tcl \
	flow/scripts/spares.tcl flow/$(KIT)/spares.tcl flow/scripts/ties.tcl flow/scripts/vt_assign.tcl flow/scripts/port_drivers.tcl
CTS_INPUTS = $(BUILD_DIR)/3_place.odb $(KIT_FILES) flow/scripts/cts.tcl flow/$(KIT)/clock.tcl
ROUTE_INPUTS = $(BUILD_DIR)/4_cts.odb $(KIT_FILES) flow/scripts/route.tcl flow/scripts/decap.tcl
ECO_INPUTS = $(BUILD_DIR)/5_route.odb $(KIT_FILES) flow/scripts/eco.tcl flow/$(KIT)/eco.tcl flow/$(KIT)/clock.tcl flow/scripts/decap.tcl
FINISH_INPUTS = $(BUILD_DIR)/5_eco.odb $(KIT_FILES) flow/scripts/finish.tcl flow/scripts/merge_gds.py flow/$(KIT)/clock.tcl \
	flow/scripts/metal_fill.tcl flow/scripts/fill_clean.py $(wildcard flow/$(KIT)/fill.tcl)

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
$(STAMPS)/eco: $(ECO_INPUTS) FORCE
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
	@grep -E "^(place|scan|spares|ties|port_drivers):" $(LOGS)/place.log || true

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts
	$(PNR_RUN) -log $(LOGS)/cts.log flow/scripts/cts.tcl > /dev/null 2>&1 \
		|| { tail -30 $(LOGS)/cts.log; exit 1; }
	@grep -E "^cts:" $(LOGS)/cts.log || true

$(BUILD_DIR)/5_route.odb: $(STAMPS)/route
	$(PNR_RUN) -log $(LOGS)/route.log flow/scripts/route.tcl > /dev/null 2>&1 \
		|| { tail -30 $(LOGS)/route.log; exit 1; }
	@grep -E "^(route|decap):" $(LOGS)/route.log || true

$(BUILD_DIR)/5_eco.odb: $(STAMPS)/eco
	$(PNR_RUN) -log $(LOGS)/eco.log flow/scripts/eco.tcl > /dev/null 2>&1 \
		|| { tail -30 $(LOGS)/eco.log; exit 1; }
	@grep -E "^(eco|decap):" $(LOGS)/eco.log | grep -v "density" || true

$(BUILD_DIR)/6_final.odb: $(STAMPS)/finish
	$(PNR_RUN) -log $(LOGS)/finish.log flow/scripts/finish.tcl > /dev/null 2>&1 \
		|| { tail -30 $(LOGS)/finish.log; exit 1; }
	$(KLAYOUT_PYTHON) flow/scripts/merge_gds.py $(BUILD_DIR) > $(LOGS)/merge_gds.log 2>&1 \
		|| { tail -20 $(LOGS)/merge_gds.log; exit 1; }
	@grep -h -E "^(finish|gds):" $(LOGS)/finish.log $(LOGS)/merge_gds.log || true

# Pictures from the placed and the final DEF
$(BUILD_DIR)/place.png: $(BUILD_DIR)/3_place.odb flow/scripts/picture.py
	PICTURE_DEF=$(BUILD_DIR)/3_place.def PICTURE=$@ $(PICTURE_RUN) flow/scripts/picture.py \
		> $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }
	@test -s $@ && echo "picture: $@"

$(BUILD_DIR)/final.png: $(BUILD_DIR)/6_final.odb flow/scripts/picture.py
	PICTURE_DEF=$(BUILD_DIR)/6_final.def PICTURE=$@ \
		$(PICTURE_RUN) flow/scripts/picture.py > $(LOGS)/picture_final.log 2>&1 || { tail -20 $(LOGS)/picture_final.log; exit 1; }
	@test -s $@ && echo "picture: $@"

# Hand-off views: the layout, abstract, netlist, parasitics and constraints in one session, then
# each corner's timing model in a session of its own
VIEWS_DIR = $(BUILD_DIR)/views
VIEW_CORNERS = slow typical fast

.PHONY: views
views: $(VIEWS_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)

$(VIEWS_DIR)/$(TOP).lef: $(BUILD_DIR)/6_final.odb flow/scripts/views.tcl $(wildcard $(FLOW_HOOKS)/views.tcl)
	@mkdir -p $(VIEWS_DIR)
	VIEW_STEP=layout $(PNR_RUN) -log $(LOGS)/views_layout.log flow/scripts/views.tcl > /dev/null 2>&1 \
		|| { tail -20 $(LOGS)/views_layout.log; exit 1; }
	@grep -E "^views:" $(LOGS)/views_layout.log

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP).lef
	VIEW_STEP=$* $(PNR_RUN) -log $(LOGS)/views_$*.log flow/scripts/views.tcl > /dev/null 2>&1 \
		|| { tail -20 $(LOGS)/views_$*.log; exit 1; }
	@grep -E "^views:" $(LOGS)/views_$*.log

# Overflow by layer in the network region, from the open global router on the routed DEF
.PHONY: network-overflow
network-overflow: $(BUILD_DIR)/5_eco.odb flow/scripts/network_overflow.tcl flow/scripts/overflow.tcl
	OVERFLOW_DEF=$(BUILD_DIR)/5_eco.def OVERFLOW_PICTURE=$(BUILD_DIR)/congestion.png \
		$(OVERFLOW_RUN) -log $(LOGS)/network_overflow.log \
		flow/scripts/network_overflow.tcl > /dev/null 2>&1; \
		status=$$?; grep -E "^network_overflow:" $(LOGS)/network_overflow.log; exit $$status

FORCE:
.PHONY: FORCE
.DELETE_ON_ERROR:
