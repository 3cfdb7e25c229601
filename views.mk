# Hand-off view checks and pin table

# Check of the views against the final layout, in one session a step
CHECKED_VIEWS ?= $(VIEWS_DIR)
CHECK_VIEWS_DIR ?= $(BUILD_DIR)/check_views
CHECK_VIEWS_MODES ?= func shift
CHECK_VIEWS_CORNERS ?= $(VIEW_CORNERS)
CHECK_VIEWS_SETTINGS = VIEWS_DIR=$(CHECKED_VIEWS) CHECK_DIR=$(CHECK_VIEWS_DIR) CHECK_DEF=$(BUILD_DIR)/6_final.def

# Run one step: its name, its settings and its program. A step that ends without its summary
# line has not run to the end, and fails.
define check_views_step
	start=$$(date +%s); log=$(CHECK_VIEWS_DIR)/$(1).log; \
	env $(CHECK_VIEWS_SETTINGS) $(2) $(3) scripts/check_views.tcl > $$log 2>&1 < /dev/null || status=1; \
	grep -E "^(PASS|FAIL|check_views:)" $$log; ! grep -q "^FAIL" $$log || status=1; \
	grep -q "^check_views: .* finished, [0-9]* of [0-9]* items passed$$" $$log || { echo "check_views: $(1) did not finish, see $$log"; status=1; }; \
	echo "check_views: $(1) took $$(( $$(date +%s) - start )) s";
endef

.PHONY: check-views check-views-bad pin-table

check-views:
	@rm -rf $(CHECK_VIEWS_DIR) && mkdir -p $(CHECK_VIEWS_DIR)
	@echo "check_views: $(LEVEL), views in $(CHECKED_VIEWS)"
	@status=0; \
	$(call check_views_step,abstract,CHECK_STEP=abstract,$(PNR_RUN)) \
	for mode in $(CHECK_VIEWS_MODES); do \
		$(call check_views_step,$${mode}_layout,CHECK_STEP=constraints CHECK_MODE=$$mode CHECK_SOURCE=layout,$(PNR_RUN)) \
		$(call check_views_step,$${mode}_view,CHECK_STEP=constraints CHECK_MODE=$$mode CHECK_SOURCE=view,$(PNR_RUN)) \
	done; \
	for corner in $(CHECK_VIEWS_CORNERS); do \
		$(call check_views_step,$${corner}_block,CHECK_STEP=timing CHECK_VIEW=block CHECK_CORNER=$$corner,$(PNR_RUN)) \
		$(call check_views_step,$${corner}_model,CHECK_STEP=timing CHECK_VIEW=model CHECK_CORNER=$$corner,$(PNR_RUN)) \
		$(call check_views_step,$${corner}_compare,CHECK_STEP=compare CHECK_CORNER=$$corner,tclsh) \
	done; \
	if [ $$status -ne 0 ]; then echo "check_views: $(LEVEL) failed"; exit 1; fi; \
	echo "check_views: every view of $(LEVEL) agrees with the final layout"

# The same check must fail on views with a pin moved in the abstract and the slow model
# standing in for the fast one
FAULTY_VIEWS = $(BUILD_DIR)/views_faulty
check-views-bad:
	tclsh tests/cases/views_faults.tcl $(VIEWS_DIR) $(FAULTY_VIEWS) $(TOP)
	@$(MAKE) --no-print-directory check-views CHECKED_VIEWS=$(FAULTY_VIEWS) CHECK_VIEWS_DIR=$(BUILD_DIR)/check_views_bad \
		CHECK_VIEWS_MODES=func CHECK_VIEWS_CORNERS=fast > $(LOGS)/check_views_bad.log 2>&1; \
		status=$$?; grep -E "^FAIL" $(LOGS)/check_views_bad.log; \
		if [ $$status -eq 0 ] || ! grep -q "^FAIL  abstract_shapes" $(LOGS)/check_views_bad.log \
				|| ! grep -q "^FAIL  fast_results_clock_to_output_max" $(LOGS)/check_views_bad.log; then \
			echo "check-views-bad: the check passed the faulty views"; exit 1; fi
	@echo "check-views-bad: the check failed on the moved pin and the wrong corner's model, as it must"

# Integration pin table from the final DEF and the functional constraints
PIN_TABLE_UNIT_ihp := ns
PIN_TABLE_UNIT_asap7 := ps
pin-table:
	python3 scripts/pin_table.py --level $(LEVEL) --def $(BUILD_DIR)/6_final.def --sdc $(VIEWS_DIR)/func.sdc \
		--unit $(PIN_TABLE_UNIT_$(KIT)) --output doc/pins_$(LEVEL).inc
