# Equivalence of the placed netlist with the RTL

EQUIV_TOOL := eqcheck
REF_TOOL := gatesyn
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_BUDGET_S ?= 1200
EQUIV_PLACED_DEF = $(BUILD_DIR)/3_place.def

# Slow-corner libraries, by their real paths, since the checker refuses links
EQUIV_LIBS_ihp = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_LIBS_asap7 = $(filter-out %FAKE.lib,$(foreach vt,LVT RVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))
EQUIV_LIBS = $(realpath $(EQUIV_LIBS_$(KIT)))

.PHONY: equiv
equiv: $(EQUIV_DIR)/passed

# Reference from the RTL, without the scan outputs that only the layout drives
$(EQUIV_DIR)/in/ref.v: $(DESIGN_FILE) $(RTL_FILES) tools/equiv.mk
	@mkdir -p $(@D)
	@echo "equiv: writing the RTL reference of $(LEVEL)"
	$(REF_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix -I ,$(RTL_INCLUDES)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/in/ref_findings.txt -o $@ $(RTL_FILES) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# Placed netlist, without physical cells, and with scan_out turned into a wire
$(EQUIV_DIR)/in/net.v: $(BUILD_DIR)/3_place.odb tools/equiv.mk
	@mkdir -p $(@D)
	@echo "equiv: writing the placed netlist of $(LEVEL) from $(EQUIV_PLACED_DEF)"
	@printf '%s\n' \
		'source $$::env(KIT_SETUP)' \
		'read_lef $$tech_lef' \
		'foreach lef $$cell_lefs { read_lef $$lef }' \
		'read_def $(EQUIV_PLACED_DEF)' \
		'write_verilog -remove_cells [concat $$tap_cell $$fill_cells $$decap_cells $$antenna_cell] $(EQUIV_DIR)/placed.v' \
		> $(EQUIV_DIR)/write_netlist.tcl
	$(PNR_RUN) -log $(EQUIV_DIR)/write_netlist.log $(EQUIV_DIR)/write_netlist.tcl > /dev/null 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/write_netlist.log; exit 1; }
	perl -0pe 's/(\bmodule\b[^;]*?)\bscan_out\b\s*,\s*/$$1/s; s/(\bmodule\b[^;]*?),\s*\bscan_out\b(\s*\))/$$1$$2/s; \
		s/\boutput(\s*\[[^\]]*\])?\s*scan_out\s*;/wire$$1 scan_out;/' $(EQUIV_DIR)/placed.v > $@
	@grep -q "wire \[7:0\] scan_out;" $@ || { echo "equiv: scan_out was not taken off the placed netlist"; exit 1; }

# Job: functional mode with scan held off, both clocks, both resets
$(EQUIV_DIR)/job.yaml: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v $(BUILD_DIR)/1_synth.v
	@rm -rf $(EQUIV_DIR)/in/stages
	cp -r $(BUILD_DIR)/synth_stages $(EQUIV_DIR)/in/stages
	@printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(TOP)'" \
		"verilog_design2_top: '$(TOP)'" \
		"liberty_files:" $(foreach lib,$(EQUIV_LIBS),"  - '$(lib)'") \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['clk', 'hclk']" \
		"control_rule: off" \
		"reset: {rst_n: 0, hresetn: 0}" \
		"reset_cycles: 8" \
		"constants: {scan_en: 0, test_mode: 0}" \
		"hints: ['in/stages']" \
		"budget_wall_s: $(EQUIV_BUDGET_S)" \
		"threads: $(THREADS)" \
		"report_json: report.json" \
		"log_file: eqcheck.log" \
		> $@

# Run in the real folder, inputs one folder below; only exit 0 passes
$(EQUIV_DIR)/passed: $(EQUIV_DIR)/job.yaml
	@rm -f $@
	@echo "equiv: proving the placed netlist of $(LEVEL) against the RTL, at most $(EQUIV_BUDGET_S) s"
	cd $(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
		status=$$?; grep -a "Verdict" run.log | cut -c1-160; \
		if [ $$status -ne 0 ]; then echo "equiv: $(LEVEL) not proved (exit $$status), see $(EQUIV_DIR)/run.log"; exit 1; fi
	@touch $@
	@echo "equiv: $(LEVEL) proved equal to the RTL"
