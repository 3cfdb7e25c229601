# Release 1.2: a metal-only change on release 1.1's final layout

# Patched copy of the sources: eco/*.patch applied, in name order, to rtl/, model/, tb/ and tests/cases/
PATCHED_DIR := build/release-1.2/src
PATCHED_STAMP := $(PATCHED_DIR)/patched.sha256
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
PATCHED_SOURCES := $(shell find rtl model tb tests/cases -type f 2>/dev/null | sort)

.PHONY: patched-copy
patched-copy: $(PATCHED_STAMP)

# Remake the copy only when a source or a patch changes in content
$(PATCHED_STAMP): $(ECO_PATCHES) $(PATCHED_SOURCES) FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_PATCHES) $(PATCHED_SOURCES) > $@.new
	@if cmp -s $@.new $@ && test -d $(PATCHED_DIR)/rtl; then rm $@.new; exit 0; fi; \
	rm -rf $(PATCHED_DIR)/rtl $(PATCHED_DIR)/model $(PATCHED_DIR)/tb $(PATCHED_DIR)/tests; \
	mkdir -p $(PATCHED_DIR)/tests; \
	cp -r rtl model tb $(PATCHED_DIR)/ && cp -r tests/cases $(PATCHED_DIR)/tests/; \
	for patch in $(ECO_PATCHES); do \
		echo "patched-copy: $$patch"; \
		patch --quiet --no-backup-if-mismatch -d $(PATCHED_DIR) -p1 < $$patch || { rm -f $@.new; exit 1; }; \
	done; \
	mv $@.new $@; echo "patched-copy: $(words $(ECO_PATCHES)) patches applied in $(PATCHED_DIR)"

# Release 1.1's layout, as the flow of this checkout builds it, is the start
RELEASE_11_DIR := build/$(LEVEL)
RELEASE_12_DIR := build/$(LEVEL)_1.2
RELEASE_12_DESIGN := designs/$(LEVEL)_1.2.json
RELEASE_12_MAKE = $(MAKE) --no-print-directory LEVEL=$(LEVEL) BUILD_DIR=$(RELEASE_12_DIR) \
	DESIGN_FILE=$(RELEASE_12_DESIGN) THREADS=$(THREADS)
RELEASE_11_HASH := $(RELEASE_12_DIR)/start.sha256
METAL_INPUTS = $(RELEASE_11_HASH) $(KIT_FILES) flow/scripts/metal_change.tcl flow/$(KIT)/metal_map.tcl
METAL_ENV = METAL_START=$(RELEASE_11_DIR) BUILD_DIR=$(RELEASE_12_DIR)

.PHONY: release-1.2 release-1.2-start release-1.2-views

# Build release 1.1 and check its final DEF against the release run's hash
release-1.2-start: $(RELEASE_11_HASH)
$(RELEASE_11_HASH): flow/release-1.1.sha256 FORCE
	@echo "release 1.2: building release 1.1 of $(LEVEL) at $(THREADS) threads"
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) BUILD_DIR=$(RELEASE_11_DIR) DESIGN_FILE=designs/$(LEVEL).json \
		THREADS=$(THREADS) all views
	@mkdir -p $(RELEASE_12_DIR)
	@(cd build && sha256sum $(LEVEL)/6_final.def) > $@.new
	@if ! grep -qxF "$$(cat $@.new)" flow/release-1.1.sha256; then \
		echo "release 1.2: the final DEF of $(LEVEL) differs from release 1.1's"; cat $@.new; rm -f $@.new; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "release 1.2: $(LEVEL) final DEF matches release 1.1, $$(cut -c1-12 $@)"

# Synthesize the patched copy, map the change onto spares, prove it, then route it
release-1.2: $(RELEASE_12_DIR)/6_final.gds $(RELEASE_12_DIR)/final.png release-1.2-views

$(RELEASE_12_DIR)/stamps/metal: $(METAL_INPUTS) FORCE
	@mkdir -p $(@D) $(RELEASE_12_DIR)/logs $(RELEASE_12_DIR)/reports
	@{ sha256sum $(filter-out FORCE,$^); echo "$(LEVEL) $(KIT) $(TOP) $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: metal inputs changed"; fi

$(RELEASE_12_DIR)/changed.v: $(RELEASE_12_DIR)/stamps/metal
	env $(METAL_ENV) METAL_STEP=map $(PNR_RUN) -log $(RELEASE_12_DIR)/logs/metal_map.log flow/scripts/metal_change.tcl \
		> /dev/null 2>&1 || { tail -30 $(RELEASE_12_DIR)/logs/metal_map.log; exit 1; }
	@grep -E "^metal:" $(RELEASE_12_DIR)/logs/metal_map.log

$(RELEASE_12_DIR)/6_final.odb: $(RELEASE_12_DIR)/changed.v $(PATCHED_STAMP)
	@$(RELEASE_12_MAKE) $(RELEASE_12_DIR)/1_synth.v
	@$(RELEASE_12_MAKE) -o $(RELEASE_12_DIR)/changed.v $(RELEASE_12_DIR)/metal_equiv/passed
	env $(METAL_ENV) METAL_STEP=route $(PNR_RUN) -log $(RELEASE_12_DIR)/logs/metal_route.log flow/scripts/metal_change.tcl \
		> /dev/null 2>&1 || { tail -30 $(RELEASE_12_DIR)/logs/metal_route.log; exit 1; }
	@grep -E "^(metal|finish):" $(RELEASE_12_DIR)/logs/metal_route.log

$(RELEASE_12_DIR)/6_final.gds: $(RELEASE_12_DIR)/6_final.odb flow/scripts/merge_gds.py
	$(KLAYOUT_PYTHON) flow/scripts/merge_gds.py $(RELEASE_12_DIR) > $(RELEASE_12_DIR)/logs/merge_gds.log 2>&1 \
		|| { tail -20 $(RELEASE_12_DIR)/logs/merge_gds.log; exit 1; }
	@grep -h -E "^gds:" $(RELEASE_12_DIR)/logs/merge_gds.log

# Hand-off views of release 1.2, both modes' timing models each corner in a session of its own
RELEASE_12_VIEWS := $(RELEASE_12_DIR)/views
release-1.2-views: $(RELEASE_12_VIEWS)/$(TOP)_fast.lib
	@$(RELEASE_12_MAKE) views-shift VIEWS_SHIFT_AFTER=

$(RELEASE_12_VIEWS)/$(TOP).lef: $(RELEASE_12_DIR)/6_final.gds flow/scripts/views.tcl $(wildcard $(FLOW_HOOKS)/views.tcl)
	@rm -rf $(RELEASE_12_VIEWS) && mkdir -p $(RELEASE_12_VIEWS)
	env BUILD_DIR=$(RELEASE_12_DIR) VIEW_STEP=layout $(PNR_RUN) -log $(RELEASE_12_DIR)/logs/views_layout.log \
		flow/scripts/views.tcl > /dev/null 2>&1 || { tail -20 $(RELEASE_12_DIR)/logs/views_layout.log; exit 1; }
	@grep -E "^views:" $(RELEASE_12_DIR)/logs/views_layout.log

# One corner after the other, since each rewrites the session's files
$(RELEASE_12_VIEWS)/$(TOP)_fast.lib: $(RELEASE_12_VIEWS)/$(TOP).lef
	@for corner in $(VIEW_CORNERS); do \
		env BUILD_DIR=$(RELEASE_12_DIR) VIEW_STEP=$$corner $(PNR_RUN) -log $(RELEASE_12_DIR)/logs/views_$$corner.log \
			flow/scripts/views.tcl > /dev/null 2>&1 || { tail -20 $(RELEASE_12_DIR)/logs/views_$$corner.log; exit 1; }; \
		grep -E "^views:" $(RELEASE_12_DIR)/logs/views_$$corner.log; \
	done

# Picture of the final layout with the spares that the change wired in
$(RELEASE_12_DIR)/final.png: $(RELEASE_12_DIR)/6_final.odb flow/scripts/picture.py
	env PICTURE_DEF=$(RELEASE_12_DIR)/6_final.def PICTURE=$@ PICTURE_MARKED=$(RELEASE_12_DIR)/metal/spares_used.txt \
		PICTURE_MARKED_LABEL="spares wired in by release 1.2" \
		$(PICTURE_RUN) flow/scripts/picture.py > $(RELEASE_12_DIR)/logs/picture_final.log 2>&1 \
		|| { tail -20 $(RELEASE_12_DIR)/logs/picture_final.log; exit 1; }
	@test -s $@ && echo "picture: $@"

# Overflow by layer in the network region, from the open global router on release 1.2's final DEF
.PHONY: network-overflow-1.2
network-overflow-1.2: $(RELEASE_12_DIR)/6_final.odb flow/scripts/network_overflow.tcl flow/scripts/overflow.tcl
	env BUILD_DIR=$(RELEASE_12_DIR) OVERFLOW_DEF=$(RELEASE_12_DIR)/6_final.def OVERFLOW_PICTURE=$(RELEASE_12_DIR)/congestion.png \
		$(OVERFLOW_RUN) -log $(RELEASE_12_DIR)/logs/network_overflow.log \
		flow/scripts/network_overflow.tcl > /dev/null 2>&1; \
		status=$$?; grep -E "^network_overflow:" $(RELEASE_12_DIR)/logs/network_overflow.log; exit $$status
