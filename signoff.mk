# Sign-off of every level

SIGNOFF_THREADS ?= 4

# Options of the sign-off command, such as --release for a release. A release run
# compares the figures with runs/signoff.csv, so the command refuses --record
# beside --release: renew the record in a run of its own
SIGNOFF_FLAGS ?=
SIGNOFF_MISSES := build/signoff_misses.txt
RELEASE_HASHES := flow/release-2.2.sha256

.PHONY: signoff $(addprefix signoff-,$(LEVELS)) release-hashes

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

# Every make below names its level's build folder, since the one of the level that
# started make is in the environment
$(addprefix signoff-,$(LEVELS)): signoff-%:
	@echo "signoff: $* from the RTL to GDS and views at $(SIGNOFF_THREADS) threads"
	@$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(SIGNOFF_THREADS) all views views-shift \
		|| { echo "$* layout" >> $(SIGNOFF_MISSES); exit 1; }
	@echo "signoff: $* final DEF against $(RELEASE_HASHES)"
	@(cd build && sha256sum $*/6_final.def) > build/$*.sha256
	@grep -qxF "$$(cat build/$*.sha256)" $(RELEASE_HASHES) && echo "signoff: $* final DEF matches, $$(cut -c1-12 build/$*.sha256)" \
		|| { echo "signoff: $* final DEF differs from $(RELEASE_HASHES)"; cat build/$*.sha256; echo "$* release_hash" >> $(SIGNOFF_MISSES); }
	@echo "signoff: $* sign-off command"
	@signoff run signoff/$*.toml $(SIGNOFF_FLAGS) || echo "$* signoff" >> $(SIGNOFF_MISSES)
	@echo "signoff: $* own checks"
	@$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(SIGNOFF_THREADS) FLOORPLAN_DEF=build/$*/6_final.def \
		FLOORPLAN_FINAL=1 FLOORPLAN_AT_MOST=1 check-floorplan || echo "$* check_floorplan" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(SIGNOFF_THREADS) check-ties check-ties-bad \
		|| echo "$* check_ties" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(SIGNOFF_THREADS) network-overflow \
		|| echo "$* network_overflow" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(SIGNOFF_THREADS) \
		check-views check-views-signoff-timer check-views-bad || echo "$* check_views" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(SIGNOFF_THREADS) \
		check-views-shift check-views-shift-signoff-timer check-views-shift-bad || echo "$* check_views_shift" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(SIGNOFF_THREADS) scan-shift scan-shift-fault \
		|| echo "$* scan_shift" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(SIGNOFF_THREADS) RESET_X_NETLIST=build/$*/final.v reset-x-netlist \
		|| echo "$* reset_x" >> $(SIGNOFF_MISSES)
	@if [ -f flow/$(KIT_$*)/fill.tcl ]; then \
		$(MAKE) --no-print-directory LEVEL=$* BUILD_DIR=build/$* THREADS=$(SIGNOFF_THREADS) fill-timing fill-timing-bad || echo "$* fill_timing" >> $(SIGNOFF_MISSES); \
	fi

# Hashes of both levels' final DEFs, written once the release's layouts are final
release-hashes:
	@(cd build && sha256sum $(addsuffix /6_final.def,$(LEVELS))) > $(RELEASE_HASHES)
	@cat $(RELEASE_HASHES)

# The kit's density rules on the IHP GDS, which the sign-off configuration leaves out, and
# the kit's extra DRC rules. Each runs on one core for a long time.
.PHONY: density extra-drc
density:
	signoff run signoff/falaise_ihp_density.toml --only drc --out build/signoff_density_ihp

extra-drc:
	signoff run signoff/falaise_ihp_extra.toml --only drc --out build/signoff_extra_ihp

# Reduce the final layout pictures and congestion maps for the documents
.PHONY: doc-images
doc-images:
	@mkdir -p doc/images runs/images
	@for level in $(LEVELS); do \
		convert build/$$level/final.png -resize 640x -colors 64 doc/images/$$level.png || exit 1; \
		convert build/$$level/congestion.png -resize 640x -colors 64 runs/images/congestion_$$level.png || exit 1; \
		echo "doc-images: $$level"; \
	done
