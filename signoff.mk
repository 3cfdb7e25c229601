# Sign-off of every level

SIGNOFF_THREADS ?= 4

# Options of the sign-off command, such as --release --record for a release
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
	@echo "signoff: $* rebuilt from RTL to GDS"
	@$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(SIGNOFF_THREADS) all views \
		|| { echo "$* layout" >> $(SIGNOFF_MISSES); exit 1; }
	@echo "signoff: $* sign-off command"
	@signoff run signoff/$*.toml $(SIGNOFF_FLAGS) || echo "$* signoff" >> $(SIGNOFF_MISSES)
	@echo "signoff: $* own checks"
	@$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(SIGNOFF_THREADS) FLOORPLAN_DEF=build/$*/6_final.def FLOORPLAN_FINAL=1 check-floorplan \
		|| echo "$* check_floorplan" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(SIGNOFF_THREADS) network-overflow \
		|| echo "$* network_overflow" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(SIGNOFF_THREADS) check-views check-views-signoff-timer check-views-bad \
		|| echo "$* check_views" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(SIGNOFF_THREADS) scan-shift scan-shift-fault \
		|| echo "$* scan_shift" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(SIGNOFF_THREADS) reset-x-netlist \
		|| echo "$* reset_x" >> $(SIGNOFF_MISSES)
	@echo "signoff: $* views against the start's"
	@$(if $(filter change,$(LAYOUT_FROM)),$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(SIGNOFF_THREADS) \
		compare-views BASE_VIEWS=build/release-1.0/src/build/$*/views NEW_VIEWS=build/$*/views \
		|| echo "$* compare_views" >> $(SIGNOFF_MISSES),echo "signoff: no start layout")

# Reduce the final layout pictures and congestion maps for the documents
.PHONY: doc-images
doc-images:
	@mkdir -p doc/images runs/images
	@for level in $(LEVELS); do \
		convert build/$$level/final.png -resize 640x -colors 64 doc/images/$$level.png || exit 1; \
		convert build/$$level/congestion.png -resize 640x -colors 64 runs/images/congestion_$$level.png || exit 1; \
		echo "doc-images: $$level"; \
	done
