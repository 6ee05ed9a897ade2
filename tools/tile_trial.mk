# Tile trial: synthesis of the patched tile with gatesyn, the metal-only stage and views with laypnr

TILE_TRIAL_SYNTH := $(TILE_TRIAL)/synth
TILE_TRIAL_OUT := $(addprefix $(TILE_TRIAL_FINAL)/mcs_tile,.odb .def .v)
TILE_TRIAL_CPUS ?= 12-14
TILE_TRIAL_THREADS ?= 4

.PHONY: synth-tile-trial tile-trial tile-trial-views

# Synthesize the patched tile as the tile is
$(TILE_TRIAL_SYNTH)/inputs.sha256: $(TILE_TRIAL)/applied tools/synth.tcl $(wildcard constraints/*.sdc) FORCE
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; sha256sum $(filter-out FORCE,$^) $(TILE_TRIAL_RTL); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs of $(@D) changed"; fi

$(TILE_TRIAL_SYNTH)/mcs_tile.v: $(TILE_TRIAL_SYNTH)/inputs.sha256 | $(SS_LIBS)
	@echo "gatesyn: patched mcs_tile into $(TILE_TRIAL_SYNTH)"
	@rm -rf $(TILE_TRIAL_SYNTH)/rtl && mkdir -p $(TILE_TRIAL_SYNTH)/rtl && cp $(TILE_TRIAL)/rtl/*.sv $(TILE_TRIAL_SYNTH)/rtl/
	@set -o pipefail; taskset -c $(TILE_TRIAL_CPUS) $(GATESYN) tools/synth.tcl mcs_tile $(TILE_TRIAL_SYNTH) $(SS_LIB_DIR) \
	  $(TILE_TRIAL_SYNTH)/rtl 2>&1 | tee $(TILE_TRIAL_SYNTH)/synth.log

synth-tile-trial: $(TILE_TRIAL_SYNTH)/mcs_tile.v

# The change on a copy of the routed tile, on its own routing layers; the stage itself checks
# the database against the release's DEF digest before it changes anything
$(TILE_TRIAL_FINAL)/inputs.sha256: $(TILE_TRIAL_BASE)/mcs_tile.sha256 $(TILE_TRIAL_CHANGES) $(TILE_TRIAL_DIGESTS) \
    flow/eco/metal_only.tcl FORCE
	@mkdir -p $(@D)
	@{ $(PNR) -version; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "laypnr: inputs of $(@D) changed"; fi

$(TILE_TRIAL_OUT) &: $(TILE_TRIAL_FINAL)/inputs.sha256
	@echo "laypnr: metal-only change of mcs_tile into $(TILE_TRIAL_FINAL)"
	@mkdir -p $(TILE_TRIAL_FINAL)
	@IN_DB=$(TILE_TRIAL_BASE)/mcs_tile.odb CHANGES=$(TILE_TRIAL_CHANGES) OUT_DIR=$(TILE_TRIAL_FINAL) THREADS=$(TILE_TRIAL_THREADS) \
	  BASE_DEF_SHA256=$$(awk '$$2 == "mcs_tile/mcs_tile.def" { print $$1 }' $(TILE_TRIAL_DIGESTS)) \
	  ROUTING_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 \
	  /usr/bin/time -f "metal_only: %e s wall, %M KB peak" -o $(TILE_TRIAL_FINAL)/metal_only.time \
	  taskset -c $(TILE_TRIAL_CPUS) $(PNR) -threads $(TILE_TRIAL_THREADS) -exit flow/eco/metal_only.tcl \
	  > $(TILE_TRIAL_FINAL)/metal_only.log 2>&1 || { tail -20 $(TILE_TRIAL_FINAL)/metal_only.log; exit 1; }
	@cat $(TILE_TRIAL_FINAL)/metal_only.time

tile-trial: $(TILE_TRIAL_OUT)

# Abstract and timing views of the changed tile, each corner in a session of its own
TILE_TRIAL_VIEWS := $(TILE_TRIAL)/views/mcs_tile.lef $(foreach corner,SS TT FF,$(TILE_TRIAL)/views/mcs_tile_$(corner).lib)

define tile_trial_views_run
	@echo "laypnr: views of the trial mcs_tile, corner $(1)"
	@NETLIST=$(TILE_TRIAL_FINAL)/mcs_tile.v SDC_FILE=$(TILE_SDC) FUNC_SDC_FILE=$(TILE_FUNC_SDC) \
	  VIEWS_SDC_FILE=$(TILE_VIEWS_SDC) HOOK_EXTRACT=tools/extract_hook.tcl IN_DB=$(TILE_TRIAL_FINAL)/mcs_tile.odb \
	  OUT_DIR=$(TILE_TRIAL)/views THREADS=$(TILE_TRIAL_THREADS) CORNERS=$(1) \
	  /usr/bin/time -f "views_$(1): %e s wall, %M KB peak" -o $(TILE_TRIAL)/views/views_$(1).time \
	  taskset -c $(TILE_TRIAL_CPUS) $(PNR) -threads $(TILE_TRIAL_THREADS) -exit $(TILE_FLOW)/views.tcl \
	  > $(TILE_TRIAL)/views/views_$(1).log 2>&1 || { tail -20 $(TILE_TRIAL)/views/views_$(1).log; exit 1; }
	@cat $(TILE_TRIAL)/views/views_$(1).time
endef

$(TILE_TRIAL)/views/inputs.sha256: $(TILE_TRIAL_FINAL)/mcs_tile.odb $(TILE_CONSTRAINTS) $(TILE_FLOW)/views.tcl $(TILE_SHARED) FORCE
	$(tile_digest)

$(TILE_TRIAL_VIEWS) &: $(TILE_TRIAL)/views/inputs.sha256
	$(call tile_trial_views_run,SS)
	$(call tile_trial_views_run,TT)
	$(call tile_trial_views_run,FF)

tile-trial-views: $(TILE_TRIAL_VIEWS)
