# Metal-only trial of the top: synthesis of the patched RTL with gatesyn, the stage with laypnr

METAL_ONLY_SYNTH := $(METAL_ONLY)/synth
METAL_ONLY_OUT := $(addprefix $(METAL_ONLY_ECO)/mcs_top,.odb .def .v)

.PHONY: synth-metal-only metal-only-eco

# Synthesize the patched top as the top is, with the tile's view. The view is read by
# content and is no prerequisite, so that this rule never starts a stage of the tile.
$(METAL_ONLY_SYNTH)/inputs.sha256: $(METAL_ONLY)/applied tools/synth.tcl $(wildcard constraints/*.sdc) FORCE
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; sha256sum $(filter-out FORCE,$^) $(METAL_ONLY_RTL) $(TILE_VIEW); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs of $(@D) changed"; fi

$(METAL_ONLY_SYNTH)/mcs_top.v: $(METAL_ONLY_SYNTH)/inputs.sha256 | $(SS_LIBS)
	@echo "gatesyn: patched mcs_top into $(METAL_ONLY_SYNTH)"
	@rm -rf $(METAL_ONLY_SYNTH)/rtl && mkdir -p $(METAL_ONLY_SYNTH)/rtl && cp $(METAL_ONLY_RTL) $(METAL_ONLY_SYNTH)/rtl/
	@set -o pipefail; taskset -c $(TOP_PNR_CPUS) $(GATESYN) tools/synth.tcl mcs_top $(METAL_ONLY_SYNTH) $(SS_LIB_DIR) \
	  $(METAL_ONLY_SYNTH)/rtl $(TILE_VIEW) 2>&1 | tee $(METAL_ONLY_SYNTH)/synth.log

synth-metal-only: $(METAL_ONLY_SYNTH)/mcs_top.v

# The change on a copy of the routed top, on pinned cores
$(METAL_ONLY_ECO)/inputs.sha256: $(METAL_ONLY_BASE)/mcs_top.sha256 $(METAL_ONLY_CHANGES) flow/eco/metal_only.tcl FORCE
	$(top_digest)

$(METAL_ONLY_OUT) &: $(METAL_ONLY_ECO)/inputs.sha256
	@echo "laypnr: metal-only change of mcs_top into $(METAL_ONLY_ECO)"
	@IN_DB=$(METAL_ONLY_BASE)/mcs_top.odb CHANGES=$(METAL_ONLY_CHANGES) OUT_DIR=$(METAL_ONLY_ECO) \
	  THREADS=$(TOP_PNR_THREADS) ROUTING_LAYERS=M2-M7 CLOCK_LAYERS=M5-M7 \
	  /usr/bin/time -f "metal_only: %e s wall, %M KB peak" -o $(METAL_ONLY_ECO)/metal_only.time \
	  taskset -c $(TOP_PNR_CPUS) $(TOP_PNR) -threads $(TOP_PNR_THREADS) -exit flow/eco/metal_only.tcl \
	  > $(METAL_ONLY_ECO)/metal_only.log 2>&1 || { tail -20 $(METAL_ONLY_ECO)/metal_only.log; exit 1; }
	@cat $(METAL_ONLY_ECO)/metal_only.time

metal-only-eco: $(METAL_ONLY_OUT)
