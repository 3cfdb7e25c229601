# Continuous integration

CI_OUT := build/ci
CI_THREADS ?= 4
FLOORPLAN_CHECK = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

.PHONY: ci $(addprefix ci-,$(LEVELS)) check-floorplan check-floorplan-bad check-ties check-ties-bad

# Run both levels side by side. Every step runs and leaves a line in the step list, so that
# the summary counts what ran and what failed.
CI_STEPS := $(CI_OUT)/steps.txt
CI_CHECKS := lock,design,bench,coverage,mutants

define ci_step
if $(3); then echo "PASS  $(1)  $(2)" >> $(CI_STEPS); else echo "FAIL  $(1)  $(2)" >> $(CI_STEPS); fi
endef

ci:
	@echo "ci: checking $(LEVELS)"
	@mkdir -p $(CI_OUT) && rm -f $(CI_STEPS)
	@$(MAKE) --no-print-directory --output-sync=line -j $(words $(LEVELS)) $(addprefix ci-,$(LEVELS))
	@echo "ci: steps"
	@sort -k2,2 -s $(CI_STEPS)
	@passed=$$(grep -c "^PASS" $(CI_STEPS)); failed=$$(grep -c "^FAIL" $(CI_STEPS)); \
		echo "ci: $$((passed + failed)) steps ran, $$passed passed, $$failed failed"; \
		test $$failed -eq 0 && test $$passed -gt 0

$(addprefix ci-,$(LEVELS)): ci-%:
	@echo "ci: $* sources, design file, testbench, coverage and mutants"
	@$(call ci_step,$*,sign-off $(CI_CHECKS),signoff run signoff/$*.toml --only $(CI_CHECKS) --out $(CI_OUT)/$*/function)
	@echo "ci: $* four-state reset check on the RTL, and its bad case"
	@$(call ci_step,$*,reset-x,$(MAKE) --no-print-directory LEVEL=$* reset-x)
	@$(call ci_step,$*,reset-x-fault,$(MAKE) --no-print-directory LEVEL=$* reset-x-fault)
	@echo "ci: $* synthesis and layout through global placement"
	@$(call ci_step,$*,place,$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(CI_THREADS) place)
	@echo "ci: $* equivalence of the placed netlist"
	@$(call ci_step,$*,equiv,$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(CI_THREADS) equiv)
	@echo "ci: $* constraints on the placed layout"
	@$(call ci_step,$*,sign-off early,signoff run signoff/$*.toml --early build/$*/3_place.def --out $(CI_OUT)/$*/early)
	@echo "ci: $* floorplan and scan targets"
	@$(call ci_step,$*,check-floorplan,$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(CI_THREADS) check-floorplan)
	@$(call ci_step,$*,check-floorplan-bad,$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(CI_THREADS) check-floorplan-bad)
	@echo "ci: $* shared tie cells"
	@$(call ci_step,$*,check-ties,$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* TIES_DEF=build/$*/3_place.def check-ties)
	@$(call ci_step,$*,check-ties-bad,$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* TIES_DEF=build/$*/3_place.def check-ties-bad)

# Hold the placed layout to the floorplan and scan targets
FLOORPLAN_DEF ?= $(BUILD_DIR)/3_place.def
check-floorplan: $(BUILD_DIR)/3_place.odb
	KIT=$(KIT) FLOORPLAN_DEF=$(FLOORPLAN_DEF) FLOORPLAN_FINAL=$(FLOORPLAN_FINAL) FLOORPLAN_AT_MOST=$(FLOORPLAN_AT_MOST) $(FLOORPLAN_CHECK) \
		-log $(BUILD_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl > /dev/null 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL|check_floorplan)" $(BUILD_DIR)/logs/check_floorplan.log; exit $$status

# The same check must fail on a layout with a cell in the keep-out
check-floorplan-bad: $(BUILD_DIR)/3_place.odb
	KIT=$(KIT) FLOORPLAN_DEF=$(BUILD_DIR)/3_place.def BAD_DEF=$(BUILD_DIR)/keepout_intruder.def $(FLOORPLAN_CHECK) \
		-log $(BUILD_DIR)/logs/floorplan_keepout.log tests/cases/floorplan_keepout.tcl > /dev/null 2>&1 \
		|| { tail -20 $(BUILD_DIR)/logs/floorplan_keepout.log; exit 1; }
	KIT=$(KIT) FLOORPLAN_DEF=$(BUILD_DIR)/keepout_intruder.def $(FLOORPLAN_CHECK) \
		-log $(BUILD_DIR)/logs/check_floorplan_bad.log scripts/check_floorplan.tcl > /dev/null 2>&1; \
		status=$$?; grep -E "^FAIL" $(BUILD_DIR)/logs/check_floorplan_bad.log; \
		if [ $$status -eq 0 ] || ! grep -q "^FAIL  keepout_cells" $(BUILD_DIR)/logs/check_floorplan_bad.log; then \
			echo "check-floorplan-bad: the check passed a cell in the keep-out"; exit 1; fi
	@echo "check-floorplan-bad: the check failed on the cell in the keep-out, as it must"

# Hold the ties to their load and distance limits, and on IHP to 1% of the cell area
TIES_DEF ?= $(BUILD_DIR)/6_final.def
check-ties:
	KIT=$(KIT) TIES_DEF=$(TIES_DEF) $(FLOORPLAN_CHECK) -log $(BUILD_DIR)/logs/check_ties.log scripts/check_ties.tcl > /dev/null 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL|check_ties)" $(BUILD_DIR)/logs/check_ties.log; exit $$status

# The same check must fail on a tie with two nets' loads
check-ties-bad:
	KIT=$(KIT) TIES_DEF=$(TIES_DEF) BAD_DEF=$(BUILD_DIR)/ties_overloaded.def $(FLOORPLAN_CHECK) \
		-log $(BUILD_DIR)/logs/ties_overloaded.log tests/cases/ties_overloaded.tcl > /dev/null 2>&1 \
		|| { tail -20 $(BUILD_DIR)/logs/ties_overloaded.log; exit 1; }
	KIT=$(KIT) TIES_DEF=$(BUILD_DIR)/ties_overloaded.def $(FLOORPLAN_CHECK) \
		-log $(BUILD_DIR)/logs/check_ties_bad.log scripts/check_ties.tcl > /dev/null 2>&1; \
		status=$$?; grep -E "^FAIL" $(BUILD_DIR)/logs/check_ties_bad.log; \
		if [ $$status -eq 0 ] || ! grep -q "^FAIL  tie_loads" $(BUILD_DIR)/logs/check_ties_bad.log; then \
			echo "check-ties-bad: the check passed a tie over its load limit"; exit 1; fi
	@echo "check-ties-bad: the check failed on the overloaded tie, as it must"

# Time the final layout with its metal fill as ground, which sign-off's extraction leaves out
.PHONY: fill-timing fill-timing-bad
fill-timing: $(BUILD_DIR)/6_final.odb
	$(PNR_RUN) -log $(LOGS)/fill_timing.log flow/scripts/fill_timing.tcl > /dev/null 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL|fill_timing)" $(LOGS)/fill_timing.log; \
		grep -q "^fill_timing: \(PASS\|FAIL\)" $(LOGS)/fill_timing.log || { tail -5 $(LOGS)/fill_timing.log; exit 1; }; exit $$status

# The same check must fail on a layout without fill, such as the placed one
fill-timing-bad: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(BUILD_DIR)/fill_timing_bad/logs
	@cp $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/fill_timing_bad/6_final.odb
	BUILD_DIR=$(BUILD_DIR)/fill_timing_bad $(PNR_RUN) -log $(BUILD_DIR)/fill_timing_bad/logs/fill_timing.log \
		flow/scripts/fill_timing.tcl > /dev/null 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL|fill_timing)|Error" $(BUILD_DIR)/fill_timing_bad/logs/fill_timing.log | tail -3; \
		if [ $$status -eq 0 ]; then echo "fill-timing-bad: the check passed a layout without fill"; exit 1; fi
	@echo "fill-timing-bad: the check failed on the layout without fill, as it must"

# Count the endpoints whose setup slack lies under 5% of the period
.PHONY: near-critical
near-critical:
	$(PNR_RUN) -log $(LOGS)/near_critical.log flow/scripts/near_critical.tcl > /dev/null 2>&1 \
		|| { tail -5 $(LOGS)/near_critical.log; exit 1; }
	@grep "^near_critical:" $(LOGS)/near_critical.log

# Setup endpoints of the finished layout by path class, against the checkout's constraints
.PHONY: path-classes
path-classes:
	$(PNR_RUN) -log $(LOGS)/path_classes.log flow/scripts/path_classes.tcl > /dev/null 2>&1 \
		|| { tail -5 $(LOGS)/path_classes.log; exit 1; }
	@grep "^path_classes:" $(LOGS)/path_classes.log

# Margin of the scan_en tree to the flow's budget on the finished layout
.PHONY: scan-enable-margin
scan-enable-margin:
	$(PNR_RUN) -log $(LOGS)/scan_enable_margin.log flow/scripts/scan_enable_margin.tcl > /dev/null 2>&1 \
		|| { tail -5 $(LOGS)/scan_enable_margin.log; exit 1; }
	@grep "^scan_enable_margin:" $(LOGS)/scan_enable_margin.log
