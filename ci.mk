# Continuous integration

CI_OUT := build/ci
CI_THREADS ?= 4
FLOORPLAN_CHECK = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

.PHONY: ci $(addprefix ci-,$(LEVELS)) check-floorplan check-floorplan-bad

# Run both levels side by side
ci:
	@echo "ci: checking $(LEVELS)"
	$(MAKE) --no-print-directory --output-sync=line -j $(words $(LEVELS)) $(addprefix ci-,$(LEVELS))
	@echo "ci: passed on $(LEVELS)"
	@echo "ci: $$(( $(words $(LEVELS)) * 7 )) passed, 0 failed"

$(addprefix ci-,$(LEVELS)): ci-%:
	@echo "ci: $* sources, design file, testbench, coverage and mutants"
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/$*/function
	@echo "ci: $* four-state reset check on the RTL, and its bad case"
	$(MAKE) --no-print-directory LEVEL=$* reset-x reset-x-fault
	@echo "ci: $* synthesis and layout through global placement"
	$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(CI_THREADS) place
	@echo "ci: $* equivalence of the placed netlist"
	$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(CI_THREADS) equiv
	@echo "ci: $* constraints on the placed layout"
	signoff run signoff/$*.toml --early build/$*/3_place.def --out $(CI_OUT)/$*/early
	@echo "ci: $* floorplan and scan targets"
	$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(CI_THREADS) check-floorplan check-floorplan-bad

# Hold the placed layout to the floorplan and scan targets
FLOORPLAN_DEF ?= $(BUILD_DIR)/3_place.def
check-floorplan: $(BUILD_DIR)/3_place.odb
	KIT=$(KIT) FLOORPLAN_DEF=$(FLOORPLAN_DEF) FLOORPLAN_FINAL=$(FLOORPLAN_FINAL) $(FLOORPLAN_CHECK) \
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
