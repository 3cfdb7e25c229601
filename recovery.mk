# Release 1.3: power and area recovery on release 1.2's final layout

RELEASE_13_DIR := build/$(LEVEL)_1.3
RELEASE_13_DESIGN := designs/$(LEVEL)_1.3.json
RELEASE_13_MAKE = $(MAKE) --no-print-directory LEVEL=$(LEVEL) BUILD_DIR=$(RELEASE_13_DIR) \
	DESIGN_FILE=$(RELEASE_13_DESIGN) THREADS=$(THREADS)
RELEASE_12_HASH := $(RELEASE_13_DIR)/start.sha256
RECOVERY_DIR := $(RELEASE_13_DIR)/recovery

# The guard: 5% of the clk period, in ns, and the largest SLVT share on ASAP7
GUARD_NS_ihp := 0.2857
GUARD_NS_asap7 := 0.04715
GUARD_SLVT_asap7 := --slvt-limit 0.28
GUARD_ARGS = --guard-ns $(GUARD_NS_$(KIT)) $(GUARD_SLVT_$(KIT))

# Rounds of the timing ECO after routing, each leaving out the edits on the paths below the guard
# in a new run of the stage
RESTORE_ROUNDS := 8

RECOVERY_INPUTS = $(RELEASE_12_HASH) $(KIT_FILES) flow/scripts/recovery.tcl flow/scripts/recovery_lib.tcl \
	flow/scripts/recovery_restore.tcl flow/scripts/recovery_report.tcl flow/$(KIT)/recovery.tcl flow/$(KIT)/clock.tcl \
	scripts/guard_check.py
RECOVERY_RUN = env BUILD_DIR=$(RELEASE_13_DIR) FLOW_CORNERS="slow typical fast" $(PNR_RUN)
REPORT_RUN = env BUILD_DIR=$(RELEASE_13_DIR) FLOW_CORNERS="slow typical fast" $(PNR_RUN)

.PHONY: release-1.3 release-1.3-start release-1.3-views recovery-reports guard guard-bad network-overflow-1.3

# Build release 1.2 and check its final DEF against the release run's hash
release-1.3-start: $(RELEASE_12_HASH)
$(RELEASE_12_HASH): flow/release-1.2.sha256 FORCE
	@echo "release 1.3: building release 1.2 of $(LEVEL) at $(THREADS) threads"
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) THREADS=$(THREADS) release-1.2
	@mkdir -p $(RELEASE_13_DIR)
	@(cd build && sha256sum $(LEVEL)_1.2/6_final.def) > $@.new
	@if ! grep -qxF "$$(cat $@.new)" flow/release-1.2.sha256; then \
		echo "release 1.3: the final DEF of $(LEVEL) differs from release 1.2's"; cat $@.new; rm -f $@.new; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "release 1.3: $(LEVEL) final DEF matches release 1.2, $$(cut -c1-12 $@)"

release-1.3: $(RELEASE_13_DIR)/6_final.gds $(RELEASE_13_DIR)/final.png release-1.3-views

$(RELEASE_13_DIR)/stamps/recovery: $(RECOVERY_INPUTS) FORCE
	@mkdir -p $(@D) $(RELEASE_13_DIR)/logs $(RELEASE_13_DIR)/reports
	@{ sha256sum $(filter-out FORCE,$^); echo "$(LEVEL) $(KIT) $(TOP) $(THREADS) $(RESTORE_ROUNDS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: recovery inputs changed"; fi

# Reports of the start, against which the guard judges
$(RECOVERY_DIR)/start/cells.tsv: $(RELEASE_13_DIR)/stamps/recovery
	@env BUILD_DIR=$(RELEASE_13_DIR) FLOW_CORNERS="slow typical fast" REPORT_LAYOUT=build/$(LEVEL)_1.2 \
		REPORT_OUT=$(RECOVERY_DIR)/start REPORT_LABEL=start $(PNR_RUN) -log $(RELEASE_13_DIR)/logs/report_start.log \
		flow/scripts/recovery_report.tcl > /dev/null 2>&1 || { tail -20 $(RELEASE_13_DIR)/logs/report_start.log; exit 1; }
	@grep -E "^report_start: (all|[0-9]+ cells)" $(RELEASE_13_DIR)/logs/report_start.log

# The recovery, then the report and the guard after each round. Where the guard fails, a round
# of the timing ECO finds the edits on and beside the failing paths, and the stage runs again from
# release 1.2's layout with those cells left out (excluded.txt), so that their nets keep their
# start wires exactly. The stage ends with the guard's verdict on the last layout; the guard
# target below repeats it.
RECOVERY_STAGE = env RECOVERY_START=build/$(LEVEL)_1.2 RECOVERY_STEP=all $(RECOVERY_RUN)
$(RELEASE_13_DIR)/6_final.odb: $(RELEASE_13_DIR)/stamps/recovery $(RECOVERY_DIR)/start/cells.tsv
	@rm -rf $(RECOVERY_DIR)/guard*.txt $(RECOVERY_DIR)/restore* $(RECOVERY_DIR)/round* $(RECOVERY_DIR)/final \
		$(RECOVERY_DIR)/excluded.txt $(RELEASE_13_DIR)/logs/recovery_*.log
	@round=0; while :; do \
		$(RECOVERY_STAGE) -log $(RELEASE_13_DIR)/logs/recovery_$$round.log flow/scripts/recovery.tcl > /dev/null 2>&1 \
			|| { tail -30 $(RELEASE_13_DIR)/logs/recovery_$$round.log; exit 1; }; \
		grep -E "^recovery: (removed|resized|after settling|[0-9]+ (cells|filler|nets|violations|fill))" $(RELEASE_13_DIR)/logs/recovery_$$round.log; \
		env REPORT_LAYOUT=$(RELEASE_13_DIR) REPORT_OUT=$(RECOVERY_DIR)/round$$round REPORT_LABEL=round$$round \
			$(REPORT_RUN) -log $(RELEASE_13_DIR)/logs/report_round$$round.log flow/scripts/recovery_report.tcl \
			> /dev/null 2>&1 || { tail -20 $(RELEASE_13_DIR)/logs/report_round$$round.log; exit 1; }; \
		grep -E "^report_round$$round: ([0-9]+ cells|all func  slow  setup|all func  fast  hold)" $(RELEASE_13_DIR)/logs/report_round$$round.log; \
		if python3 scripts/guard_check.py --start $(RECOVERY_DIR)/start --final $(RECOVERY_DIR)/round$$round $(GUARD_ARGS) \
			--output $(RECOVERY_DIR)/guard_round$$round.txt > /dev/null; then echo "recovery: guard holds after round $$round"; break; fi; \
		grep -E "FAIL" $(RECOVERY_DIR)/guard_round$$round.txt | head -5; \
		if [ $$round -ge $(RESTORE_ROUNDS) ]; then echo "recovery: the guard still fails after $(RESTORE_ROUNDS) rounds"; break; fi; \
		env RESTORE_ROUND=$$round RESTORE_SELECT=1 RESTORE_START_REPORTS=$(RECOVERY_DIR)/start $(RECOVERY_RUN) \
			-log $(RELEASE_13_DIR)/logs/restore_$$round.log flow/scripts/recovery_restore.tcl > /dev/null 2>&1 \
			|| { tail -30 $(RELEASE_13_DIR)/logs/restore_$$round.log; exit 1; }; \
		grep -E "^restore: ([0-9]+ (endpoints|edits)|round)" $(RELEASE_13_DIR)/logs/restore_$$round.log; \
		if [ -f $(RECOVERY_DIR)/restore_stuck ]; then cat $(RECOVERY_DIR)/restore_stuck; break; fi; \
		round=$$((round + 1)); \
	done; \
	cp $(RELEASE_13_DIR)/logs/recovery_$$round.log $(RELEASE_13_DIR)/logs/recovery.log; \
	rm -rf $(RECOVERY_DIR)/final && cp -r $(RECOVERY_DIR)/round$$round $(RECOVERY_DIR)/final

$(RELEASE_13_DIR)/6_final.gds: $(RELEASE_13_DIR)/6_final.odb flow/scripts/merge_gds.py
	$(KLAYOUT_PYTHON) flow/scripts/merge_gds.py $(RELEASE_13_DIR) > $(RELEASE_13_DIR)/logs/merge_gds.log 2>&1 \
		|| { tail -20 $(RELEASE_13_DIR)/logs/merge_gds.log; exit 1; }
	@grep -h -E "^gds:" $(RELEASE_13_DIR)/logs/merge_gds.log

# The guard of the final layout against the start, endpoint by endpoint
guard: $(RELEASE_13_DIR)/6_final.odb
	python3 scripts/guard_check.py --start $(RECOVERY_DIR)/start --final $(RECOVERY_DIR)/final $(GUARD_ARGS) \
		--output $(RECOVERY_DIR)/guard.txt

# The guard must fail on a copy of the final reports with one endpoint planted below its bound
guard-bad: $(RELEASE_13_DIR)/6_final.odb
	python3 tests/cases/guard_bad_endpoint.py --start $(RECOVERY_DIR)/start --final $(RECOVERY_DIR)/final \
		--copy $(RECOVERY_DIR)/final_bad -- $(GUARD_ARGS)

# Picture of the final layout with the cells that the recovery changed and the places of those it removed
$(RELEASE_13_DIR)/final.png: $(RELEASE_13_DIR)/6_final.odb flow/scripts/picture.py
	python3 scripts/recovery_changes.py --start $(RECOVERY_DIR)/start/cells.tsv --final $(RECOVERY_DIR)/final/cells.tsv \
		--marked $(RECOVERY_DIR)/changed_cells.txt
	env PICTURE_DEF=$(RELEASE_13_DIR)/6_final.def PICTURE=$@ PICTURE_MARKED=$(RECOVERY_DIR)/changed_cells.txt \
		PICTURE_MARKED_LABEL="cells resized, given a slower threshold or removed by release 1.3" \
		$(PICTURE_RUN) flow/scripts/picture.py > $(RELEASE_13_DIR)/logs/picture_final.log 2>&1 \
		|| { tail -20 $(RELEASE_13_DIR)/logs/picture_final.log; exit 1; }
	@test -s $@ && echo "picture: $@"

# Hand-off views of release 1.3, both modes' timing models each corner in a session of its own
RELEASE_13_VIEWS := $(RELEASE_13_DIR)/views
release-1.3-views: $(RELEASE_13_VIEWS)/$(TOP)_fast.lib
	@$(RELEASE_13_MAKE) views-shift VIEWS_SHIFT_AFTER=

$(RELEASE_13_VIEWS)/$(TOP).lef: $(RELEASE_13_DIR)/6_final.gds flow/scripts/views.tcl $(wildcard $(FLOW_HOOKS)/views.tcl)
	@rm -rf $(RELEASE_13_VIEWS) && mkdir -p $(RELEASE_13_VIEWS)
	env BUILD_DIR=$(RELEASE_13_DIR) VIEW_STEP=layout $(PNR_RUN) -log $(RELEASE_13_DIR)/logs/views_layout.log \
		flow/scripts/views.tcl > /dev/null 2>&1 || { tail -20 $(RELEASE_13_DIR)/logs/views_layout.log; exit 1; }
	@grep -E "^views:" $(RELEASE_13_DIR)/logs/views_layout.log

$(RELEASE_13_VIEWS)/$(TOP)_fast.lib: $(RELEASE_13_VIEWS)/$(TOP).lef
	@for corner in $(VIEW_CORNERS); do \
		env BUILD_DIR=$(RELEASE_13_DIR) VIEW_STEP=$$corner $(PNR_RUN) -log $(RELEASE_13_DIR)/logs/views_$$corner.log \
			flow/scripts/views.tcl > /dev/null 2>&1 || { tail -20 $(RELEASE_13_DIR)/logs/views_$$corner.log; exit 1; }; \
		grep -E "^views:" $(RELEASE_13_DIR)/logs/views_$$corner.log; \
	done

# Overflow by layer in the network region, from the open global router on release 1.3's final DEF
network-overflow-1.3: $(RELEASE_13_DIR)/6_final.odb flow/scripts/network_overflow.tcl flow/scripts/overflow.tcl
	env BUILD_DIR=$(RELEASE_13_DIR) OVERFLOW_DEF=$(RELEASE_13_DIR)/6_final.def OVERFLOW_PICTURE=$(RELEASE_13_DIR)/congestion.png \
		$(OVERFLOW_RUN) -log $(RELEASE_13_DIR)/logs/network_overflow.log \
		flow/scripts/network_overflow.tcl > /dev/null 2>&1; \
		status=$$?; grep -E "^network_overflow:" $(RELEASE_13_DIR)/logs/network_overflow.log; exit $$status

# The recovered netlist proved equal to release 1.2's function, the synthesis of the patched copy,
# by the equivalence checker, with the scan outputs taken off both
.PHONY: recovery-equiv
recovery-equiv: $(RELEASE_13_DIR)/6_final.odb
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) BUILD_DIR=build/$(LEVEL)_1.2 DESIGN_FILE=designs/$(LEVEL)_1.2.json \
		THREADS=$(THREADS) METAL_EQUIV_CANDIDATE=$(RELEASE_13_DIR)/recovered.v METAL_EQUIV_DIR=$(RELEASE_13_DIR)/recovery_equiv \
		-o build/$(LEVEL)_1.2/1_synth.v $(RELEASE_13_DIR)/recovery_equiv/passed
