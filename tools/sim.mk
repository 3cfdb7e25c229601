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
