# Sign-off of every level

SIGNOFF_THREADS ?= 4

# Options of the sign-off command, such as --release for a release. A release run
# compares the figures with runs/signoff.csv, so the command refuses --record
# beside --release: renew the record in a run of its own
SIGNOFF_FLAGS ?=
SIGNOFF_MISSES := build/signoff_misses.txt

.PHONY: signoff $(addprefix signoff-,$(LEVELS))

# Run the levels one after the other, since a whole sign-off run takes most of
# the machine, and report every failed step at the end rather than stopping
signoff:
	@rm -f $(SIGNOFF_MISSES)
	@for level in $(LEVELS); do \
		$(MAKE) --no-print-directory signoff-$$level; \
	done
	@if [ -s $(SIGNOFF_MISSES) ]; then \
		echo "signoff: failed steps:"; cat $(SIGNOFF_MISSES); exit 1; \
	fi
	@echo "signoff: every step passed on $(LEVELS)"

$(addprefix signoff-,$(LEVELS)): signoff-%:
	@echo "signoff: $* releases 1.0, 1.1 and 1.2 rebuilt, then release 1.3's recovery"
	@$(MAKE) --no-print-directory LEVEL=$* THREADS=$(SIGNOFF_THREADS) release-1.3 \
		|| { echo "$* layout" >> $(SIGNOFF_MISSES); exit 1; }
	@echo "signoff: $* sign-off command on release 1.3"
	@signoff run signoff/$*_1.3.toml $(SIGNOFF_FLAGS) || echo "$* signoff" >> $(SIGNOFF_MISSES)
	@echo "signoff: $* own checks on release 1.3"
	@$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(SIGNOFF_THREADS) FLOORPLAN_DEF=build/$*_1.3/6_final.def \
		FLOORPLAN_FINAL=1 FLOORPLAN_AT_MOST=1 check-floorplan || echo "$* check_floorplan" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory LEVEL=$* THREADS=$(SIGNOFF_THREADS) network-overflow-1.3 \
		|| echo "$* network_overflow" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory LEVEL=$* THREADS=$(SIGNOFF_THREADS) guard guard-bad \
		|| echo "$* guard" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory LEVEL=$* THREADS=$(SIGNOFF_THREADS) recovery-equiv \
		|| echo "$* recovery_equiv" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$*_1.3 THREADS=$(SIGNOFF_THREADS) \
		check-views check-views-signoff-timer check-views-bad || echo "$* check_views" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$*_1.3 THREADS=$(SIGNOFF_THREADS) \
		check-views-shift check-views-shift-signoff-timer check-views-shift-bad || echo "$* check_views_shift" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$*_1.3 THREADS=$(SIGNOFF_THREADS) scan-shift scan-shift-fault \
		|| echo "$* scan_shift" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory LEVEL=$* THREADS=$(SIGNOFF_THREADS) RESET_X_NETLIST=build/$*_1.3/final.v reset-x-netlist \
		|| echo "$* reset_x" >> $(SIGNOFF_MISSES)
	@echo "signoff: $* masks and views against release 1.2's"
	@$(MAKE) --no-print-directory LEVEL=$* THREADS=$(SIGNOFF_THREADS) BASE_GDS=build/$*_1.2/6_final.gds \
		NEW_GDS=build/$*_1.3/6_final.gds MASK_DIR=build/$*_1.3/masks mask-compare \
		|| echo "$* mask_compare" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory LEVEL=$* THREADS=$(SIGNOFF_THREADS) MASK_SELFTEST_GDS=build/$*_1.2/6_final.gds \
		MASK_DIR=build/$*_1.3/masks_selftest mask-compare-selftest || echo "$* mask_compare_selftest" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$*_1.3 THREADS=$(SIGNOFF_THREADS) \
		compare-views BASE_VIEWS=build/$*_1.2/views NEW_VIEWS=build/$*_1.3/views \
		|| echo "$* compare_views" >> $(SIGNOFF_MISSES)

# Reduce the final layout pictures and congestion maps for the documents
.PHONY: doc-images
doc-images:
	@mkdir -p doc/images runs/images
	@for level in $(LEVELS); do \
		convert build/$${level}_1.3/final.png -resize 640x -colors 64 doc/images/$$level.png || exit 1; \
		convert build/$${level}_1.3/congestion.png -resize 640x -colors 64 runs/images/congestion_$$level.png || exit 1; \
		echo "doc-images: $$level"; \
	done
