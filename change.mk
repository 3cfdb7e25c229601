# Release 1.1: a functional ECO on release 1.0's final layout

# Layout source: 'change' patches release 1.0's final layout, 'route' runs the whole flow
LAYOUT_FROM ?= change

# Release 1.0, rebuilt from its commit at its own thread count and known by its final DEF's hash
START_COMMIT := 0302b5b
START_THREADS := 4
START_DIR := build/release-1.0
export CHANGE_START := $(START_DIR)/src/build/$(LEVEL)
START_HASH := $(START_DIR)/$(LEVEL).sha256

# Registers that the change alters, from the proof in tools/equiv.mk
CHANGE_POINTS_DIR = $(BUILD_DIR)/change_points
CHANGE_POINTS = $(BUILD_DIR)/change/points.txt

.PHONY: start
start: $(START_HASH)

$(START_DIR)/src/Makefile:
	@rm -rf $(START_DIR)/src && mkdir -p $(START_DIR)/src
	git archive $(START_COMMIT) | tar -x -C $(START_DIR)/src
	@echo "start: release 1.0 sources from commit $(START_COMMIT) in $(START_DIR)/src"

# Build the start's layout and its views, which the views of a change are compared with. Make
# finishes at once where they are built, since its stages follow their inputs' content.
# The hash file is rewritten only when the hash changes.
$(START_HASH): $(START_DIR)/src/Makefile flow/release-1.0.sha256 FORCE
	@echo "start: building release 1.0 of $(LEVEL) at $(START_THREADS) threads"
	@started=$$(date +%s); \
	$(MAKE) --no-print-directory -C $(START_DIR)/src LEVEL=$(LEVEL) THREADS=$(START_THREADS) finish views \
		> $(START_DIR)/$(LEVEL).log 2>&1 || { tail -20 $(START_DIR)/$(LEVEL).log; exit 1; }; \
	echo "start: release 1.0 of $(LEVEL) ready after $$(( $$(date +%s) - started )) s"
	@cd $(START_DIR)/src/build && sha256sum $(LEVEL)/6_final.def > ../../$(LEVEL).sha256.new
	@if ! grep -qxF "$$(cat $@.new)" flow/release-1.0.sha256; then \
		echo "start: the final DEF of $(LEVEL) differs from release 1.0's"; cat $@.new; rm -f $@.new; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "start: $(LEVEL) final DEF matches release 1.0, $$(cut -c1-12 $@)"

# Frozen-layout section of the sign-off configuration, from the change stage's records
.PHONY: frozen-config
frozen-config:
	python3 scripts/frozen_config.py --level $(LEVEL) --start $(CHANGE_START)/6_final.def \
		--removed $(BUILD_DIR)/change/removed.txt --sinks $(BUILD_DIR)/change/clock_sinks_added.txt \
		--output signoff/$(LEVEL).frozen.toml
