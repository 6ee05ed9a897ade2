# Muskingum-MCS build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: all help ci ci-function ci-layout ci-early signoff signoff-tile signoff-top views clean

all: views-tile final-top handoff

help:
	@echo "make bench                 testbench runs on the RTL"
	@echo "make synth                 synthesis of the tile and the top"
	@echo "make final-tile views-tile the tile to GDS and its abstract and timing views"
	@echo "make final-top             the top to GDS, with the tile's views"
	@echo "make handoff               hand-off views of both levels from their final layouts"
	@echo "make ci                    the checks that run on every landing"
	@echo "make signoff               every level from a clean checkout, sign-off at both grades, the own checks and the hand-offs"
	@echo "make release               sign-off of both levels at both grades with the release bars, after make signoff"
	@echo "make handoff-all           hand-off views, IR views and the manifest"
	@echo "make checks                flat timing, SLVT share, channel widths and the IR sum"
	@echo "make check-faults          each own check on a bad input, which it must reject"

# Tool commands and their rules
include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/pnr_top.mk
include tools/handoff.mk
include tools/checks.mk
include tools/netlist_sim.mk
include mk/checks.mk
include mk/handoff.mk
include mk/mutants.mk
include mk/tests.mk

# Checks of every landing: function of both levels, the tile through placement,
# its equivalence to the RTL, and the early constraint checks of both levels
ci: ci-layout ci-early ci-function

# The top's configuration includes the bump feed points that its floorplan writes
ci-function: floorplan-top
	$(SIGNOFF) run signoff/mcs_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/ci/top_function
	$(SIGNOFF) run signoff/mcs_top_900.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/ci/top_900_function
	$(SIGNOFF) run signoff/mcs_tile.toml --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/ci/tile_function

ci-layout: place-tile
	python3 flow/checks/check_tile_floorplan.py --stage place --def $(BUILD)/mcs_tile/place/mcs_tile.def
	$(MAKE) --no-print-directory equiv-place-tile

ci-early: views-tile
	$(SIGNOFF) run signoff/mcs_tile.toml --early $(BUILD)/mcs_tile/place/mcs_tile.def --out $(BUILD)/ci/tile_early
	$(MAKE) --no-print-directory floorplan-top
	$(SIGNOFF) run signoff/mcs_top.toml --early $(BUILD)/mcs_top/synth/mcs_top.v --out $(BUILD)/ci/top_early

# Sign-off of every level at both grades, tile first, from a clean build, then the project's own
# checks of the targets that sign-off does not measure, and each of those checks on its bad input.
# Every part runs even when an earlier one fails, and the target fails if any did.
# The hand-off views, the IR views and their manifest follow from the signed-off layouts.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_CHECKS := checks equiv-top equiv-final netlist-sim clock-skew-top check-pin-order-docs check-faults netlist-sim-faults test-benches

signoff:
	@failed=""; \
	echo "== make signoff-layouts"; \
	$(MAKE) --no-print-directory signoff-layouts || failed="$$failed signoff-layouts"; \
	echo "== make signoff-800 signoff-900 $(SIGNOFF_SIDE_BY_SIDE)"; \
	$(MAKE) --no-print-directory $(SIGNOFF_SIDE_BY_SIDE) -k signoff-800 signoff-900 || failed="$$failed signoff-800/900"; \
	for part in $(OWN_CHECKS) handoff-all check-abstract-pins fault-abstract-pins; do \
	  echo "== make $$part"; \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL:$$failed"; exit 1; fi; \
	echo "make signoff: every level signed off, and the project's own checks pass"

# Every layout that sign-off reads, built before the runs so that the runs can go side by side
.PHONY: signoff-layouts signoff-800 signoff-900
signoff-layouts: views-tile gds-tile final-top floorplan-top
	python3 flow/checks/check_tile_floorplan.py --def $(BUILD)/mcs_tile/final/mcs_tile.def

# The runs of one grade in order, tile first, since the top counts the tile's power from its run.
# Each runs even when an earlier one fails; its console output goes beside its folder.
# The two grades go side by side, but one after the other with --record, since every run
# with it renews runs/signoff.csv.
SIGNOFF_800 := mcs_tile mcs_top
SIGNOFF_900 := mcs_tile_900 mcs_top_900
SIGNOFF_SIDE_BY_SIDE := $(if $(filter --record,$(SIGNOFF_FLAGS)),-j1,-j2)
SIGNOFF_LANE_CORES ?= $(if $(filter --record,$(SIGNOFF_FLAGS)),$(SIGNOFF_CORES),7)
SIGNOFF_LANE_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_LANE_SUFFIX ?=

signoff-800 signoff-900: signoff-%:
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	for config in $(SIGNOFF_$*); do \
	  out=$(BUILD)/signoff/$${config}$(SIGNOFF_LANE_SUFFIX); \
	  echo "== signoff $$config $(SIGNOFF_LANE_FLAGS) into $$out"; \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_LANE_CORES) $(SIGNOFF_LANE_FLAGS) --out $$out \
	    > $$out.console.log 2>&1 || failed="$$failed $$config"; \
	  grep -E '^(FAIL|SIGNOFF) ' $$out.console.log; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-$*: FAIL:$$failed"; exit 1; fi

signoff-tile: views-tile gds-tile
	python3 flow/checks/check_tile_floorplan.py --def $(BUILD)/mcs_tile/final/mcs_tile.def
	$(SIGNOFF) run signoff/mcs_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top: final-top floorplan-top
	$(SIGNOFF) run signoff/mcs_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The same layouts at the 900 MHz grade
signoff-tile-900: views-tile gds-tile
	$(SIGNOFF) run signoff/mcs_tile_900.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top-900: final-top floorplan-top
	$(SIGNOFF) run signoff/mcs_top_900.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The release bars on both levels at both grades, after make signoff, each into a folder
# of its own, the two grades side by side
.PHONY: release
release:
	@$(MAKE) --no-print-directory -j2 -k signoff-800 signoff-900 SIGNOFF_LANE_FLAGS=--release SIGNOFF_LANE_SUFFIX=_release \
	  SIGNOFF_LANE_CORES=7 \
	  && echo "make release: both levels pass the release bars at both grades" \
	  || { echo "make release: FAIL"; exit 1; }

clean:
	rm -rf $(BUILD)/*

# The README's layout picture: the routed top, drawn by image-top, cut to 1200 pixels and 256 colors
# with ImageMagick. doc/layout_top.png is generated by this rule.
.PHONY: picture
picture: $(BUILD)/mcs_top/final/mcs_top.png
	convert $< -resize 1200x -colors 256 -strip PNG8:doc/layout_top.png
