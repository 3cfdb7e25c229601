# Continuous integration

CI_OUT := build/ci
CI_THREADS ?= 4
FLOORPLAN_CHECK = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

.PHONY: ci $(addprefix ci-,$(LEVELS)) check-floorplan check-floorplan-bad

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
	@echo "ci: release 1.2 patched copy"
	@$(call ci_step,release-1.2,patched-copy,$(MAKE) --no-print-directory patched-copy)
	@$(MAKE) --no-print-directory --output-sync=line -j $(words $(LEVELS)) $(addprefix ci-,$(LEVELS))
	@echo "ci: steps"
	@sort -k2,2 -s $(CI_STEPS)
	@passed=$$(grep -c "^PASS" $(CI_STEPS)); failed=$$(grep -c "^FAIL" $(CI_STEPS)); \
		echo "ci: $$((passed + failed)) steps ran, $$passed passed, $$failed failed"; \
		test $$failed -eq 0 && test $$passed -gt 0

# Testbench of release 1.2 on the patched copy, which the ci target makes once for both levels
CI_BENCH_1.2_falaise_ihp := bench-verilator-1.2
CI_BENCH_1.2_falaise_asap7 := bench-verilator-1.2-asap7

$(addprefix ci-,$(LEVELS)): ci-%:
	@echo "ci: $* sources, design file, testbench, coverage and mutants"
	@$(call ci_step,$*,sign-off $(CI_CHECKS),signoff run signoff/$*.toml --only $(CI_CHECKS) --out $(CI_OUT)/$*/function)
	@echo "ci: $* testbench of release 1.2 on the patched copy"
	@$(call ci_step,$*,bench-1.2,$(MAKE) --no-print-directory PATCHED_FIRST= $(CI_BENCH_1.2_$*))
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
