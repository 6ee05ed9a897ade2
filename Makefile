# Muskingum-MCS build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: all help ci ci-function ci-layout ci-early signoff signoff-tile signoff-top views clean

all: views-tile final-top

help:
	@echo "make bench                 testbench runs on the RTL"
	@echo "make synth                 synthesis of the tile and the top"
	@echo "make final-tile views-tile the tile to GDS and its abstract and timing views"
	@echo "make final-top             the top to GDS, with the tile's views"
	@echo "make handoff               hand-off views of both levels from their final layouts"
	@echo "make ci                    the checks that run on every landing"
	@echo "make signoff               every level from a clean checkout, then sign-off and the own checks"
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

# Checks of every landing: function of both levels, the tile through placement,
# its equivalence to the RTL, and the early constraint checks of both levels
ci: ci-layout ci-early ci-function

# The top's configuration includes the bump feed points that its floorplan writes
ci-function: floorplan-top
	$(SIGNOFF) run signoff/mcs_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/ci/top_function
	$(SIGNOFF) run signoff/mcs_tile.toml --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/ci/tile_function

ci-layout: place-tile
	python3 flow/checks/check_tile_floorplan.py --stage place --def $(BUILD)/mcs_tile/place/mcs_tile.def
	$(MAKE) --no-print-directory equiv-place-tile

ci-early: views-tile
	$(SIGNOFF) run signoff/mcs_tile.toml --early $(BUILD)/mcs_tile/place/mcs_tile.def --out $(BUILD)/ci/tile_early
	$(MAKE) --no-print-directory floorplan-top
	$(SIGNOFF) run signoff/mcs_top.toml --early $(BUILD)/mcs_top/synth/mcs_top.v --out $(BUILD)/ci/top_early

# Sign-off of every level, tile first, from a clean build, then the project's own checks
# of the targets that sign-off does not measure, and each of those checks on its bad input.
# Every part runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_CHECKS := checks netlist-sim clock-skew-top check-faults netlist-sim-faults

signoff:
	@failed=""; \
	for part in signoff-tile signoff-top $(OWN_CHECKS); do \
	  echo "== make $$part"; \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL:$$failed"; exit 1; fi; \
	echo "make signoff: every level signed off, and the project's own checks pass"

signoff-tile: views-tile
	python3 flow/checks/check_tile_floorplan.py --def $(BUILD)/mcs_tile/final/mcs_tile.def
	$(SIGNOFF) run signoff/mcs_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top: final-top
	$(SIGNOFF) run signoff/mcs_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(BUILD)/*
