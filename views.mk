# Hand-off view checks and pin table

# Largest difference of a timing model from the block's own port timing, as a share of the clk
# period, in either timer. compare-views flags arc changes above the same figure.
VIEW_TOLERANCE_SHARE := 0.0025

# Views and layout under check, which may be another build's
CHECKED_VIEWS ?= $(VIEWS_DIR)
CHECKED_LAYOUT ?= $(BUILD_DIR)
CHECK_VIEWS_DIR ?= $(BUILD_DIR)/check_views
CHECK_VIEWS_MODES ?= func shift
CHECK_VIEWS_CORNERS ?= $(VIEW_CORNERS)

# The timing models are written in the functional mode. Set CHECK_CLOCK_DRIVERS=1 to drive the
# clock ports from the mode's driving cell as well.
CHECK_TIMING_MODE := func
CHECK_CLOCK_DRIVERS ?= 0
CHECK_VIEWS_SETTINGS = VIEWS_DIR=$(CHECKED_VIEWS) BUILD_DIR=$(CHECKED_LAYOUT) CHECK_DEF=$(CHECKED_LAYOUT)/6_final.def \
	CHECK_MODE=$(CHECK_TIMING_MODE) CHECK_SDC_MODES="$(CHECK_VIEWS_MODES)" CHECK_CLOCK_DRIVERS=$(CHECK_CLOCK_DRIVERS) \
	VIEW_TOLERANCE_SHARE=$(VIEW_TOLERANCE_SHARE)

# The sign-off command's timer, which top levels time the models in
SIGNOFF_TIMER_RUN = sta -no_init -no_splash -exit -threads $(THREADS)
SIGNOFF_TIMER_DIR ?= $(BUILD_DIR)/check_views_signoff_timer

# Run one step: its name, its settings, its program and its folder. A step that ends without its
# summary line has not run to the end, and fails.
define check_views_step
	start=$$(date +%s); log=$(4)/$(1).log; \
	env $(CHECK_VIEWS_SETTINGS) CHECK_DIR=$(4) $(2) $(3) scripts/check_views.tcl > $$log 2>&1 < /dev/null || status=1; \
	grep -E "^(PASS|FAIL|check_views:)" $$log; ! grep -q "^FAIL" $$log || status=1; \
	grep -q "^check_views: .* finished, [0-9]* of [0-9]* items passed$$" $$log || { echo "check_views: $(1) did not finish, see $$log"; status=1; }; \
	echo "check_views: $(1) took $$(( $$(date +%s) - start )) s";
endef

# Time the block and its model at one corner in one timer, and compare them
define check_views_corner
	$(call check_views_step,$${corner}_block,CHECK_STEP=timing CHECK_VIEW=block CHECK_CORNER=$$corner CHECK_TIMER=$(1),$(2),$(3)) \
	$(call check_views_step,$${corner}_model,CHECK_STEP=timing CHECK_VIEW=model CHECK_CORNER=$$corner CHECK_TIMER=$(1),$(2),$(3)) \
	$(call check_views_step,$${corner}_compare,CHECK_STEP=compare CHECK_CORNER=$$corner,tclsh,$(3))
endef

.PHONY: check-views check-views-signoff-timer check-views-bad compare-views compare-views-planted pin-table spare-table

# Abstract, constraints and timing models against the final layout, in the router
check-views:
	@rm -rf $(CHECK_VIEWS_DIR) && mkdir -p $(CHECK_VIEWS_DIR)
	@echo "check_views: $(LEVEL), views in $(CHECKED_VIEWS), layout in $(CHECKED_LAYOUT)"
	@status=0; \
	$(call check_views_step,abstract,CHECK_STEP=abstract,$(PNR_RUN),$(CHECK_VIEWS_DIR)) \
	for mode in $(CHECK_VIEWS_MODES); do \
		$(call check_views_step,$${mode}_layout,CHECK_STEP=constraints CHECK_MODE=$$mode CHECK_SOURCE=layout,$(PNR_RUN),$(CHECK_VIEWS_DIR)) \
		$(call check_views_step,$${mode}_view,CHECK_STEP=constraints CHECK_MODE=$$mode CHECK_SOURCE=view,$(PNR_RUN),$(CHECK_VIEWS_DIR)) \
	done; \
	for corner in $(CHECK_VIEWS_CORNERS); do \
		$(call check_views_corner,router,$(PNR_RUN),$(CHECK_VIEWS_DIR)) \
	done; \
	if [ $$status -ne 0 ]; then echo "check_views: $(LEVEL) failed"; exit 1; fi; \
	echo "check_views: every view of $(LEVEL) agrees with the final layout"

# Timing models against the block's netlist and parasitics, in the sign-off timer
check-views-signoff-timer:
	@rm -rf $(SIGNOFF_TIMER_DIR) && mkdir -p $(SIGNOFF_TIMER_DIR)
	@echo "check_views: $(LEVEL), timing models in $(CHECKED_VIEWS), in the sign-off timer"
	@status=0; \
	for corner in $(CHECK_VIEWS_CORNERS); do \
		$(call check_views_corner,opensta,$(SIGNOFF_TIMER_RUN),$(SIGNOFF_TIMER_DIR)) \
	done; \
	if [ $$status -ne 0 ]; then echo "check_views: $(LEVEL) failed in the sign-off timer"; exit 1; fi; \
	echo "check_views: every timing model of $(LEVEL) agrees with the block in the sign-off timer"

# Both checks must fail on views with a pin moved in the abstract and the slow model standing
# in for the fast one
FAULTY_VIEWS = $(BUILD_DIR)/views_faulty
check-views-bad:
	@mkdir -p $(LOGS)
	tclsh tests/cases/views_faults.tcl $(CHECKED_VIEWS) $(FAULTY_VIEWS) $(TOP)
	@$(MAKE) --no-print-directory check-views CHECKED_VIEWS=$(FAULTY_VIEWS) CHECK_VIEWS_DIR=$(BUILD_DIR)/check_views_bad \
		CHECK_VIEWS_MODES=func CHECK_VIEWS_CORNERS=fast > $(LOGS)/check_views_bad.log 2>&1; \
		status=$$?; grep -E "^FAIL" $(LOGS)/check_views_bad.log; \
		if [ $$status -eq 0 ] || ! grep -q "^FAIL  abstract_shapes" $(LOGS)/check_views_bad.log \
				|| ! grep -q "^FAIL  fast_stream_outputs_clock_to_output_max" $(LOGS)/check_views_bad.log; then \
			echo "check-views-bad: the check passed the faulty views"; exit 1; fi
	@$(MAKE) --no-print-directory check-views-signoff-timer CHECKED_VIEWS=$(FAULTY_VIEWS) \
		SIGNOFF_TIMER_DIR=$(BUILD_DIR)/check_views_signoff_timer_bad CHECK_VIEWS_CORNERS=fast \
		> $(LOGS)/check_views_signoff_timer_bad.log 2>&1; \
		status=$$?; grep -E "^FAIL" $(LOGS)/check_views_signoff_timer_bad.log; \
		if [ $$status -eq 0 ] || ! grep -q "^FAIL  fast_stream_outputs_clock_to_output_min" $(LOGS)/check_views_signoff_timer_bad.log; then \
			echo "check-views-bad: the sign-off timer's check passed the faulty views"; exit 1; fi
	@echo "check-views-bad: both checks failed on the moved pin and the wrong corner's model, as they must"

# Shift-mode timing models, from shift.sdc and the parasitics that the functional views' session
# writes. Give VIEWS_SHIFT_AFTER= to write them into views that are built already, without make
# visiting the stages before them.
VIEWS_SHIFT_AFTER ?= $(VIEWS_DIR)/$(TOP).lef
VIEWS_SHIFT_SCRIPTS = flow/scripts/views_shift.tcl $(wildcard $(FLOW_HOOKS)/views.tcl)

.PHONY: views-shift
views-shift: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_shift_$(corner).lib)

$(VIEWS_DIR)/model_shift.sdc: $(VIEWS_SHIFT_AFTER) $(VIEWS_SHIFT_SCRIPTS)
	@mkdir -p $(LOGS)
	VIEW_STEP=constraints $(PNR_RUN) flow/scripts/views_shift.tcl > $(LOGS)/views_shift_constraints.log 2>&1 < /dev/null \
		|| { tail -20 $(LOGS)/views_shift_constraints.log; exit 1; }
	@grep -E "^views_shift:" $(LOGS)/views_shift_constraints.log

# Write each corner in a session of its own
$(VIEWS_DIR)/$(TOP)_shift_%.lib: $(VIEWS_DIR)/model_shift.sdc $(VIEWS_SHIFT_SCRIPTS)
	VIEW_STEP=$* $(PNR_RUN) flow/scripts/views_shift.tcl > $(LOGS)/views_shift_$*.log 2>&1 < /dev/null \
		|| { tail -20 $(LOGS)/views_shift_$*.log; exit 1; }
	@grep -E "^views_shift:" $(LOGS)/views_shift_$*.log
	@test -s $@ || { echo "views_shift: no model written to $@"; exit 1; }

# Shift-mode timing models against the block, at every corner in the router and in the sign-off
# timer. The abstract and both modes' constraints are checked by check-views.
CHECK_SHIFT_DIR ?= $(BUILD_DIR)/check_views_shift
SHIFT_SIGNOFF_TIMER_DIR ?= $(BUILD_DIR)/check_views_shift_signoff_timer
.PHONY: check-views-shift check-views-shift-signoff-timer check-views-shift-bad

check-views-shift: CHECK_TIMING_MODE := shift
check-views-shift:
	@rm -rf $(CHECK_SHIFT_DIR) && mkdir -p $(CHECK_SHIFT_DIR)
	@echo "check_views: $(LEVEL), shift-mode timing models in $(CHECKED_VIEWS), in the router"
	@status=0; \
	for corner in $(CHECK_VIEWS_CORNERS); do \
		$(call check_views_corner,router,$(PNR_RUN),$(CHECK_SHIFT_DIR)) \
	done; \
	if [ $$status -ne 0 ]; then echo "check_views: $(LEVEL) shift models failed in the router"; exit 1; fi; \
	echo "check_views: every shift-mode timing model of $(LEVEL) agrees with the block in the router"

check-views-shift-signoff-timer: CHECK_TIMING_MODE := shift
check-views-shift-signoff-timer:
	@rm -rf $(SHIFT_SIGNOFF_TIMER_DIR) && mkdir -p $(SHIFT_SIGNOFF_TIMER_DIR)
	@echo "check_views: $(LEVEL), shift-mode timing models in $(CHECKED_VIEWS), in the sign-off timer"
	@status=0; \
	for corner in $(CHECK_VIEWS_CORNERS); do \
		$(call check_views_corner,opensta,$(SIGNOFF_TIMER_RUN),$(SHIFT_SIGNOFF_TIMER_DIR)) \
	done; \
	if [ $$status -ne 0 ]; then echo "check_views: $(LEVEL) shift models failed in the sign-off timer"; exit 1; fi; \
	echo "check_views: every shift-mode timing model of $(LEVEL) agrees with the block in the sign-off timer"

# Both timers must fail on shift models with the arcs of scan_out[5] moved from clk to hclk in the
# typical model and the slow model standing in for the fast one. The moved arc must show in the
# reports as timed in the block and untimed in the model.
SHIFT_FAULTY_VIEWS = $(BUILD_DIR)/views_shift_faulty
define check_views_shift_bad
	@$(MAKE) --no-print-directory $(1) CHECKED_VIEWS=$(SHIFT_FAULTY_VIEWS) $(2)=$(3) CHECK_VIEWS_CORNERS="typical fast" \
		> $(LOGS)/$(4).log 2>&1; \
		status=$$?; grep -E "^FAIL" $(LOGS)/$(4).log; \
		if [ $$status -eq 0 ] || ! grep -q "^FAIL  fast_stream_outputs_clock_to_output_min" $(LOGS)/$(4).log \
				|| ! grep -q "^FAIL  typical_scan_clock_to_output_max" $(LOGS)/$(4).log \
				|| ! grep -q "^port scan_out\[5\] clk output -\?[0-9.]* -\?[0-9.]*$$" $(3)/timing_block_typical.txt \
				|| ! grep -q "^port scan_out\[5\] clk output none none$$" $(3)/timing_model_typical.txt; then \
			echo "check-views-shift-bad: $(5) passed the faulty shift models"; exit 1; fi
endef

check-views-shift-bad:
	@mkdir -p $(LOGS)
	tclsh tests/cases/views_shift_faults.tcl $(CHECKED_VIEWS) $(SHIFT_FAULTY_VIEWS) $(TOP)
	$(call check_views_shift_bad,check-views-shift,CHECK_SHIFT_DIR,$(BUILD_DIR)/check_views_shift_bad,check_views_shift_bad,the router's check)
	$(call check_views_shift_bad,check-views-shift-signoff-timer,SHIFT_SIGNOFF_TIMER_DIR,$(BUILD_DIR)/check_views_shift_signoff_timer_bad,check_views_shift_signoff_timer_bad,the sign-off timer's check)
	@echo "check-views-shift-bad: both checks failed on the moved scan arc and the wrong corner's shift model, as they must"

# Abstract and timing models of a new release against a base release's, with every arc in
# COMPARE_VIEWS_DIR and the ones over the tolerance flagged
BASE_VIEWS ?=
NEW_VIEWS ?= $(VIEWS_DIR)
COMPARE_VIEWS_DIR ?= $(BUILD_DIR)/compare_views
COMPARE_VIEWS_SETTINGS = TOP=$(TOP) CORNERS="$(VIEW_CORNERS)" VIEW_TOLERANCE_SHARE=$(VIEW_TOLERANCE_SHARE)
compare-views:
	@test -n "$(BASE_VIEWS)" || { echo "compare_views: give BASE_VIEWS, the views to compare against"; exit 1; }
	@rm -rf $(COMPARE_VIEWS_DIR) && mkdir -p $(COMPARE_VIEWS_DIR)
	@env $(COMPARE_VIEWS_SETTINGS) BASE_VIEWS=$(BASE_VIEWS) NEW_VIEWS=$(NEW_VIEWS) COMPARE_DIR=$(COMPARE_VIEWS_DIR) \
		tclsh scripts/compare_views.tcl > $(COMPARE_VIEWS_DIR)/compare_views.log 2>&1 < /dev/null; \
		status=$$?; cat $(COMPARE_VIEWS_DIR)/compare_views.log; \
		if [ $$status -ne 0 ] || ! grep -q "^compare_views: finished" $(COMPARE_VIEWS_DIR)/compare_views.log; then exit 1; fi

# Output transitions of the new timing models at the base models' largest load, none slower than
# the base's by more than the view check's tolerance. 2.1's models against 2.0's fail it.
OUTPUT_TRANSITION_TOLERANCE ?= 2.1
.PHONY: output-transitions
output-transitions:
	@test -n "$(BASE_VIEWS)" || { echo "output_transitions: give BASE_VIEWS, the views to compare against"; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
		echo "output_transitions: $$corner"; \
		python3 scripts/output_transitions.py --tolerance $(OUTPUT_TRANSITION_TOLERANCE) \
			$(BASE_VIEWS)/$(TOP)_$$corner.lib $(NEW_VIEWS)/$(TOP)_$$corner.lib || exit 1; \
	done

# The comparison must report a planted pin move and a planted arc change, and fail on a missing
# model and on a line that it cannot parse
PLANTED_VIEWS = $(BUILD_DIR)/views_planted
compare-views-planted:
	@mkdir -p $(LOGS)
	@for plant in pin arc missing garbled; do \
		tclsh tests/cases/views_planted.tcl $(NEW_VIEWS) $(PLANTED_VIEWS)_$$plant $(TOP) $$plant || exit 1; \
		$(MAKE) --no-print-directory compare-views BASE_VIEWS=$(NEW_VIEWS) NEW_VIEWS=$(PLANTED_VIEWS)_$$plant \
			COMPARE_VIEWS_DIR=$(BUILD_DIR)/compare_views_$$plant > $(LOGS)/compare_views_$$plant.log 2>&1; \
		echo $$? > $(LOGS)/compare_views_$$plant.status; \
	done
	@grep -E "^(DIFF|FLAG|FAIL)" $(LOGS)/compare_views_*.log
	@grep -q "^0$$" $(LOGS)/compare_views_pin.status && grep -q "^DIFF  pin m_axis_tdata\[5\]: shape added" $(LOGS)/compare_views_pin.log \
		|| { echo "compare-views-planted: the moved pin was not reported"; exit 1; }
	@grep -q "^0$$" $(LOGS)/compare_views_arc.status && grep -q "^FLAG  slow hresetn .*setup_rising" $(LOGS)/compare_views_arc.log \
		|| { echo "compare-views-planted: the changed arc was not flagged"; exit 1; }
	@! grep -q "^0$$" $(LOGS)/compare_views_missing.status && grep -q "^FAIL  .* is missing" $(LOGS)/compare_views_missing.log \
		|| { echo "compare-views-planted: the comparison passed without a model"; exit 1; }
	@! grep -q "^0$$" $(LOGS)/compare_views_garbled.status && grep -q "^FAIL  unparsed line" $(LOGS)/compare_views_garbled.log \
		|| { echo "compare-views-planted: the comparison passed an unparsed line"; exit 1; }
	@echo "compare-views-planted: the pin and the arc were reported, and the missing model and the unparsed line failed, as they must"

# Integration pin table from the final DEF and the functional constraints
PIN_TABLE_UNIT_ihp := ns
PIN_TABLE_UNIT_asap7 := ps
pin-table:
	python3 scripts/pin_table.py --level $(LEVEL) --def $(BUILD_DIR)/6_final.def --sdc $(VIEWS_DIR)/func.sdc \
		--unit $(PIN_TABLE_UNIT_$(KIT)) --output doc/pins_$(LEVEL).inc

# Spare cell table from the final DEF
SPARE_DEF ?= $(BUILD_DIR)/6_final.def
SPARE_TABLE ?= runs/spares_$(LEVEL).inc
spare-table:
	python3 scripts/spare_table.py --level $(LEVEL) --def $(SPARE_DEF) --output $(SPARE_TABLE) $(if $(SPARE_USED),--used $(SPARE_USED))
