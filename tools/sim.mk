# Testbench runs in the simulators

SIM := poppy sim
VERILATOR := verilator
BENCH_TOP := falaise_tb
BENCH_SEED ?= 1
BENCH_THREADS ?= 3
BENCH_OUT := build/bench
BENCH_DESIGNS ?= designs

# Kit cells that the RTL instantiates
CELLS_falaise_ihp := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CELLS_falaise_asap7 := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Sources and runs come from the level's design file
BENCH_SOURCES = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))'
RTL_SOURCES = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"]))'
BENCH_PLAN = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); [print(a, "+period_ns=%g" % d["clocks"][0]["period_ns"]) for a in d["bench"]["plusargs"]]'

POPPY_RUN = $(SIM) -f $(BENCH_OUT)/$(1)/sources.f --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	--timescale 1ns/1ps --threads 1 --build-threads $(BENCH_THREADS) --cache $(BENCH_OUT)/$(1)/poppy
VERILATOR_BUILD = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	-j $(BENCH_THREADS) --top-module $(BENCH_TOP) -Mdir $(BENCH_OUT)/$(1)/verilator -o $(BENCH_TOP) \
	-f $(BENCH_OUT)/$(1)/sources.f
VERILATOR_RUN = $(BENCH_OUT)/$(1)/verilator/$(BENCH_TOP)

# Write the source list and the run plan of a level
define bench_prepare
	@mkdir -p $(BENCH_OUT)/$(1)
	@test -f $(BENCH_DESIGNS)/$(1).json || { echo "bench: $(BENCH_DESIGNS)/$(1).json is missing"; exit 1; }
	@{ printf '%s\n' $(CELLS_$(1)); $(BENCH_SOURCES) $(BENCH_DESIGNS)/$(1).json; } > $(BENCH_OUT)/$(1)/sources.f
	@{ printf '%s\n' $(CELLS_$(1)); $(RTL_SOURCES) $(BENCH_DESIGNS)/$(1).json; } > $(BENCH_OUT)/$(1)/rtl.f
	@$(BENCH_PLAN) $(BENCH_DESIGNS)/$(1).json > $(BENCH_OUT)/$(1)/runs.txt
	@test -s $(BENCH_OUT)/$(1)/runs.txt || { echo "bench: no runs in $(BENCH_DESIGNS)/$(1).json"; exit 1; }
endef

# Run every plan entry; a run passes when its last bench line is BENCH PASS and none says BENCH FAIL
define bench_runs
	@status=0; number=0; \
	while read -r args; do \
	  number=$$((number + 1)); log=$(BENCH_OUT)/$(1)/$(2)_$$number.log; \
	  start=$$(date +%s%N); \
	  $(3) $$args > $$log 2>&1 < /dev/null; code=$$?; \
	  seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$code -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "bench: $(1) $(2) $$args: PASS in $$seconds ms"; \
	  else \
	    echo "bench: $(1) $(2) $$args: FAIL in $$seconds ms, see $$log"; grep -m 5 'BENCH FAIL' $$log; status=1; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/bench:   /'; \
	done < $(BENCH_OUT)/$(1)/runs.txt; \
	exit $$status
endef

.PHONY: bench bench-asap7 bench-verilator bench-verilator-asap7

bench:
	$(call bench_prepare,falaise_ihp)
	$(call bench_runs,falaise_ihp,poppy,$(call POPPY_RUN,falaise_ihp))

bench-asap7:
	$(call bench_prepare,falaise_asap7)
	$(call bench_runs,falaise_asap7,poppy,$(call POPPY_RUN,falaise_asap7))

bench-verilator:
	$(call bench_prepare,falaise_ihp)
	$(call VERILATOR_BUILD,falaise_ihp) > $(BENCH_OUT)/falaise_ihp/verilator_build.log 2>&1 \
		|| { tail -20 $(BENCH_OUT)/falaise_ihp/verilator_build.log; exit 1; }
	$(call bench_runs,falaise_ihp,verilator,$(call VERILATOR_RUN,falaise_ihp))

bench-verilator-asap7:
	$(call bench_prepare,falaise_asap7)
	$(call VERILATOR_BUILD,falaise_asap7) > $(BENCH_OUT)/falaise_asap7/verilator_build.log 2>&1 \
		|| { tail -20 $(BENCH_OUT)/falaise_asap7/verilator_build.log; exit 1; }
	$(call bench_runs,falaise_asap7,verilator,$(call VERILATOR_RUN,falaise_asap7))

# Known misses, each a run with the first failure line that it must print
MISS_PLAN :=
MISS_CLOCKS = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("+hclk_ns=%g +period_ns=%g" % (d["clocks"][1]["period_ns"], d["clocks"][0]["period_ns"]))'

# Run every miss of a plan, which passes only while the run fails with its known line
define bench_misses
	@$(if $(strip $(3)),,echo "bench: $(1) no listed misses"; exit 0;) \
	clocks=$$($(MISS_CLOCKS) $(BENCH_DESIGNS)/$(1).json); status=0; \
	printf '%s\n' $(3) | { \
	while IFS='|' read -r run line; do \
	  log=$(BENCH_OUT)/$(1)/miss_$$run.log; \
	  $(2) +test=$$run $$clocks $(4) > $$log 2>&1 < /dev/null; code=$$?; \
	  first=$$(grep -m 1 'BENCH FAIL' $$log); \
	  if [ $$code -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && [ -z "$$first" ]; then \
	    echo "bench: $(1) miss $$run: PASS, the miss is gone, move the run into the bench"; status=1; \
	  elif printf '%s\n' "$$first" | grep -qF "$$line"; then \
	    echo "bench: $(1) miss $$run: fails as known, expected miss"; echo "bench:   $$first"; \
	  else \
	    echo "bench: $(1) miss $$run: FAIL in another way, see $$log"; grep -m 5 'BENCH FAIL' $$log; status=1; \
	  fi; \
	done; exit $$status; }
endef

.PHONY: bench-misses bench-misses-asap7

bench-misses:
	$(call bench_prepare,falaise_ihp)
	$(call bench_misses,falaise_ihp,$(call POPPY_RUN,falaise_ihp),$(MISS_PLAN))

bench-misses-asap7:
	$(call bench_prepare,falaise_asap7)
	$(call bench_misses,falaise_asap7,$(call POPPY_RUN,falaise_asap7),$(MISS_PLAN))

# Scan shift through every chain of a level's final netlist
SCAN_OUT = build/scan/$(LEVEL)
SCAN_NETLIST ?= $(BUILD_DIR)/final.v
SCAN_DEF ?= $(BUILD_DIR)/6_final.def
SCAN_PERIOD_falaise_ihp := 20
SCAN_PERIOD_falaise_asap7 := 10

# Run the shift on a netlist, which passes when the last line of its log is SCAN PASS
define scan_run
	@mkdir -p $(SCAN_OUT)
	@for file in $(1) $(SCAN_DEF); do test -f $$file || { echo "scan shift: $$file is missing, run make finish LEVEL=$(LEVEL)"; exit 1; }; done
	tclsh scripts/scan_chains.tcl $(SCAN_DEF) $(SCAN_OUT)/chains.f
	tclsh scripts/sim_cells.tcl $(KIT) $(SCAN_OUT)/cells.v
	@echo "scan shift: simulating $(1) at $(SCAN_PERIOD_$(LEVEL)) ns"
	@$(SIM) --top scan_shift_tb --timescale 1ns/1ps -nospecify --threads 1 --build-threads $(BENCH_THREADS) \
		--cache $(SCAN_OUT)/cache $(SCAN_OUT)/cells.v $(1) scripts/scan_shift_tb.sv \
		-f $(SCAN_OUT)/chains.f +period_ns=$(SCAN_PERIOD_$(LEVEL)) > $(2) 2>&1; \
		grep '^scan shift:' $(2); \
		grep -v '^poppy:' $(2) | tail -n 1 | grep -qx 'SCAN PASS' \
			|| { grep -v '^scan shift:' $(2) | tail -n 5; echo "scan shift: $(LEVEL) FAIL, see $(2)"; exit 1; }
endef

.PHONY: scan-shift scan-shift-fault

scan-shift:
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_OUT)/shift.log)
	@echo "scan shift: $(LEVEL) PASS"

# The shift must fail on a copy with one scan connection cut
scan-shift-fault:
	@mkdir -p $(SCAN_OUT)
	tclsh scripts/scan_break.tcl $(SCAN_NETLIST) $(SCAN_OUT)/broken.v
	@if $(MAKE) --no-print-directory scan-shift LEVEL=$(LEVEL) SCAN_NETLIST=$(SCAN_OUT)/broken.v \
		> $(SCAN_OUT)/fault.log 2>&1; then \
		echo "scan shift: $(LEVEL) passed on the broken copy, FAIL"; exit 1; \
	else \
		grep '^scan shift: chain' $(SCAN_OUT)/fault.log; \
		echo "scan shift: $(LEVEL) failed on the broken copy as it must, PASS"; \
	fi

# Four-state check that no control output is unknown once both resets have acted
RESET_X_OUT = build/reset_x/$(LEVEL)
RESET_X_NETLIST ?= $(BUILD_DIR)/final.v
RESET_X_CLOCKS = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("+clk_ns=%g +hclk_ns=%g" % (d["clocks"][0]["period_ns"], d["clocks"][1]["period_ns"]))'

# Simulate a source list from an unknown start, which passes when the last line is RESET-X PASS
define reset_x_run
	@mkdir -p $(RESET_X_OUT)
	@$(SIM) --top reset_x_tb --timescale 1ns/1ps -nospecify --threads 1 --build-threads $(BENCH_THREADS) \
		$(1) scripts/reset_x_tb.sv $$($(RESET_X_CLOCKS) designs/$(LEVEL).json) > $(2) 2>&1; \
		grep '^reset x:' $(2); \
		grep -v '^poppy:' $(2) | tail -n 1 | grep -qx 'RESET-X PASS' \
			|| { grep -v '^reset x:' $(2) | tail -n 5; echo "reset x: FAIL, see $(2)"; exit 1; }
endef

.PHONY: reset-x reset-x-netlist reset-x-fault

reset-x:
	$(call bench_prepare,$(LEVEL))
	@echo "reset x: $(LEVEL) RTL"
	$(call reset_x_run,-f $(BENCH_OUT)/$(LEVEL)/rtl.f,$(RESET_X_OUT)/rtl.log)
	@echo "reset x: $(LEVEL) RTL PASS"

reset-x-netlist:
	@test -f $(RESET_X_NETLIST) || { echo "reset x: $(RESET_X_NETLIST) is missing, run make finish LEVEL=$(LEVEL)"; exit 1; }
	@mkdir -p $(RESET_X_OUT)
	tclsh scripts/sim_cells.tcl $(KIT) $(RESET_X_OUT)/cells.v
	@echo "reset x: $(LEVEL) netlist $(RESET_X_NETLIST)"
	$(call reset_x_run,$(RESET_X_OUT)/cells.v $(RESET_X_NETLIST),$(RESET_X_OUT)/netlist.log)
	@echo "reset x: $(LEVEL) netlist PASS"

# The check must fail on an RTL copy whose configuration flag has lost its reset
reset-x-fault:
	$(call bench_prepare,$(LEVEL))
	@mkdir -p $(RESET_X_OUT)
	tclsh scripts/reset_x_fault.tcl rtl/window_ctrl.sv $(RESET_X_OUT)/window_ctrl.sv
	@sed 's|^rtl/window_ctrl.sv$$|$(RESET_X_OUT)/window_ctrl.sv|' $(BENCH_OUT)/$(LEVEL)/rtl.f > $(RESET_X_OUT)/fault.f
	@if $(SIM) --top reset_x_tb --timescale 1ns/1ps --threads 1 --build-threads $(BENCH_THREADS) \
		-f $(RESET_X_OUT)/fault.f scripts/reset_x_tb.sv $$($(RESET_X_CLOCKS) designs/$(LEVEL).json) \
		> $(RESET_X_OUT)/fault.log 2>&1; then \
		grep '^reset x:' $(RESET_X_OUT)/fault.log; echo "reset x: $(LEVEL) passed on the faulty copy, FAIL"; exit 1; \
	else \
		grep '^reset x: unknown' $(RESET_X_OUT)/fault.log | head -n 3; grep '^RESET-X' $(RESET_X_OUT)/fault.log; \
		echo "reset x: $(LEVEL) failed on the faulty copy as it must, PASS"; \
	fi
