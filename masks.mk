# Mask compare of two GDS files

# Layer names come from the kit's layer properties, the first file that names a layer winning
MASK_LAYER_FILES_ihp := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp
MASK_LAYER_FILES_asap7 := $(PDK_ROOT)/asap7/klayout/asap7.lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
MASK_LAYER_FILES ?= $(MASK_LAYER_FILES_$(KIT))

# Placement site width in um, the step of the self-test's moved cell
MASK_SITE_ihp := 0.48
MASK_SITE_asap7 := 0.054

BASE_GDS ?=
NEW_GDS ?=
MASK_DIR ?= $(BUILD_DIR)/masks
MASK_ALLOWED ?=

.PHONY: mask-compare mask-compare-selftest

# Compare two GDS files layer by layer. The run fails when it ends without its summary line, and
# with MASK_ALLOWED also when a changed layer is of another class.
mask-compare:
	@test -n "$(BASE_GDS)" -a -n "$(NEW_GDS)" || { echo "mask_compare: give BASE_GDS and NEW_GDS"; exit 1; }
	@mkdir -p $(MASK_DIR) && rm -f $(MASK_DIR)/mask_compare.rpt $(MASK_DIR)/mask_compare.log $(MASK_DIR)/mask_compare.status
	@{ $(KLAYOUT_PYTHON) scripts/mask_compare.py --base $(BASE_GDS) --new $(NEW_GDS) \
		--report $(MASK_DIR)/mask_compare.rpt --threads $(THREADS) \
		$(foreach file,$(MASK_LAYER_FILES),--layers $(file)) $(if $(MASK_ALLOWED),--allowed $(MASK_ALLOWED)) \
		2>&1 < /dev/null; echo $$? > $(MASK_DIR)/mask_compare.status; } | tee $(MASK_DIR)/mask_compare.log
	@grep -q "^mask_compare: finished, " $(MASK_DIR)/mask_compare.log \
		|| { echo "mask_compare: the comparison did not finish, see $(MASK_DIR)/mask_compare.log"; exit 1; }
	@exit $$(cat $(MASK_DIR)/mask_compare.status)

# The comparison must list no layer for a copy of a GDS, and the moved cell's base layers for a
# copy with one cell moved by a site. It must also fail the moved cell under MASK_ALLOWED=metal,via
# and fail on a missing file.
MASK_SELFTEST_GDS ?= $(BUILD_DIR)/6_final.gds
MASK_SELFTEST_DIR ?= $(MASK_DIR)/selftest
mask-compare-selftest:
	@test -f "$(MASK_SELFTEST_GDS)" || { echo "mask_selftest: no GDS $(MASK_SELFTEST_GDS)"; exit 1; }
	@rm -rf $(MASK_SELFTEST_DIR) && mkdir -p $(MASK_SELFTEST_DIR)
	@echo "mask_selftest: $(LEVEL), inputs from $(MASK_SELFTEST_GDS)"
	@started=$$(date +%s); \
	$(KLAYOUT_PYTHON) tests/cases/mask_moved_cell.py $(MASK_SELFTEST_GDS) $(MASK_SELFTEST_DIR)/same.gds || exit 1; \
	$(KLAYOUT_PYTHON) tests/cases/mask_moved_cell.py $(MASK_SELFTEST_GDS) $(MASK_SELFTEST_DIR)/moved.gds \
		--shift $(MASK_SITE_$(KIT)) | tee $(MASK_SELFTEST_DIR)/moved_cell.log; \
	grep -q "^mask_moved_cell: wrote " $(MASK_SELFTEST_DIR)/moved_cell.log || exit 1; \
	echo "mask_selftest: test inputs written after $$(( $$(date +%s) - started )) s"

	@echo "mask_selftest: copy against its source"
	@started=$$(date +%s); \
	$(MAKE) --no-print-directory mask-compare BASE_GDS=$(MASK_SELFTEST_GDS) NEW_GDS=$(MASK_SELFTEST_DIR)/same.gds \
		MASK_DIR=$(MASK_SELFTEST_DIR)/same MASK_ALLOWED=metal,via > $(MASK_SELFTEST_DIR)/same.log 2>&1; \
	status=$$?; grep -E "^(changed|mask_compare|PASS|FAIL)" $(MASK_SELFTEST_DIR)/same.log; \
	echo "mask_selftest: copy compared in $$(( $$(date +%s) - started )) s"; \
	if [ $$status -ne 0 ] || ! grep -qx "changed: none" $(MASK_SELFTEST_DIR)/same.log; then \
		echo "mask_selftest: FAIL the copy did not compare equal"; exit 1; fi

	@echo "mask_selftest: moved cell against its source"
	@started=$$(date +%s); \
	$(MAKE) --no-print-directory mask-compare BASE_GDS=$(MASK_SELFTEST_GDS) NEW_GDS=$(MASK_SELFTEST_DIR)/moved.gds \
		MASK_DIR=$(MASK_SELFTEST_DIR)/moved MASK_ALLOWED=metal,via > $(MASK_SELFTEST_DIR)/moved.log 2>&1; \
	status=$$?; grep -E "^(changed|mask_compare|PASS|FAIL)" $(MASK_SELFTEST_DIR)/moved.log; \
	echo "mask_selftest: moved cell compared in $$(( $$(date +%s) - started )) s"; \
	changed=$$(grep "^changed: " $(MASK_SELFTEST_DIR)/moved.log | grep -oE "[0-9]+/[0-9]+ "); \
	carried=" $$(grep "^mask_moved_cell: cell layers " $(MASK_SELFTEST_DIR)/moved_cell.log | cut -d' ' -f4-) "; \
	for layer in $$changed; do \
		case "$$carried" in *" $$layer "*) ;; *) echo "mask_selftest: FAIL layer $$layer changed but the cell has none"; exit 1;; esac; \
	done; \
	if [ $$status -eq 0 ] || ! grep -q "^mask_compare: finished, " $(MASK_SELFTEST_DIR)/moved.log \
			|| ! grep -q "^changed: .*(base)" $(MASK_SELFTEST_DIR)/moved.log \
			|| ! grep -q "^FAIL  .* outside metal,via" $(MASK_SELFTEST_DIR)/moved.log; then \
		echo "mask_selftest: FAIL the moved cell's base layers were not reported"; exit 1; fi

	@echo "mask_selftest: missing file"
	@$(MAKE) --no-print-directory mask-compare BASE_GDS=$(MASK_SELFTEST_GDS) NEW_GDS=$(MASK_SELFTEST_DIR)/missing.gds \
		MASK_DIR=$(MASK_SELFTEST_DIR)/missing > $(MASK_SELFTEST_DIR)/missing.log 2>&1; \
	status=$$?; grep -E "^mask_compare: (error|the comparison)" $(MASK_SELFTEST_DIR)/missing.log; \
	if [ $$status -eq 0 ]; then echo "mask_selftest: FAIL the comparison passed without its new file"; exit 1; fi
	@echo "mask_selftest: $(LEVEL) passed, the copy compared equal, the moved cell changed its base layers, the missing file failed"
