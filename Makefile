# Falaise-TCR build

LEVEL ?= falaise_ihp
LEVELS := falaise_ihp falaise_asap7
TOP := falaise_tcr
THREADS ?= 4

# Levels
KIT_falaise_ihp := ihp
KIT_falaise_asap7 := asap7
KIT := $(KIT_$(LEVEL))
ifeq ($(KIT),)
$(error unknown LEVEL $(LEVEL), expected one of $(LEVELS))
endif

.DEFAULT_GOAL := all
.PHONY: all synth floorplan place cts route eco finish picture views network-overflow

include tools/flow.mk
include views.mk
-include tools/sim.mk
-include tools/equiv.mk
-include ci.mk
-include signoff.mk

all: finish picture $(BUILD_DIR)/final.png
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_eco.odb
finish: $(BUILD_DIR)/6_final.odb
picture: $(BUILD_DIR)/place.png $(if $(wildcard $(BUILD_DIR)/6_final.def),$(BUILD_DIR)/final.png)
