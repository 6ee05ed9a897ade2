# Metal-only trial on the spare cells of the routed top

METAL_ONLY := $(BUILD)/metal_only
METAL_ONLY_PATCH := tests/cases/metal_only/error_response.patch
METAL_ONLY_CHANGES := tests/cases/metal_only/error_response_changes.tcl
METAL_ONLY_RTL = $(sort $(wildcard $(METAL_ONLY)/rtl/*.sv))
METAL_ONLY_BASE := $(METAL_ONLY)/base
METAL_ONLY_ECO := $(METAL_ONLY)/eco
METAL_ONLY_CONFIG := signoff/mcs_top_metal_trial.toml
METAL_ONLY_CHECKS ?= frozen,equiv,rtl,structure,placement,routing
METAL_ONLY_ROUTED := $(BUILD)/mcs_top/final

.PHONY: metal-only-trial metal-only-sources metal-only-base metal-only-gds metal-only-signoff metal-only-slack

# Apply the patch to a fresh copy of rtl/, rebuilt whenever the patch or the RTL changes
$(METAL_ONLY)/sources.sha256: $(METAL_ONLY_PATCH) $(sort $(wildcard rtl/*.sv)) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "metal-only: inputs of the patched copy changed"; fi

$(METAL_ONLY)/applied: $(METAL_ONLY)/sources.sha256
	@echo "metal-only: applying $(METAL_ONLY_PATCH) to a copy of rtl/"
	@rm -rf $(METAL_ONLY)/rtl
	@cp -r rtl $(METAL_ONLY)/
	@patch -s -d $(METAL_ONLY) -p1 --no-backup-if-mismatch < $(METAL_ONLY_PATCH)
	@touch $@

metal-only-sources: $(METAL_ONLY)/applied

# Copy the routed top as the base of the trial. The copy is taken by content, never by
# a rule of the layout, so that this target never starts a stage of the top.
$(METAL_ONLY_BASE)/mcs_top.sha256: FORCE
	@for suffix in odb def v; do \
	  [ -s $(METAL_ONLY_ROUTED)/mcs_top.$$suffix ] || { echo "metal-only: no $(METAL_ONLY_ROUTED)/mcs_top.$$suffix; make final-top first"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@sha256sum $(addprefix $(METAL_ONLY_ROUTED)/mcs_top.,odb def v) > $@.new
	@if cmp -s $@.new $@ && [ -s $(@D)/mcs_top.odb ]; then rm $@.new; else \
	  echo "metal-only: copying the routed top from $(METAL_ONLY_ROUTED)"; \
	  cp $(addprefix $(METAL_ONLY_ROUTED)/mcs_top.,odb def v) $(@D)/ && mv $@.new $@; fi

metal-only-base: $(METAL_ONLY_BASE)/mcs_top.sha256

# Merge the cells' and the tile's GDS into the changed top, as for the routed top. The
# tile's GDS is no prerequisite, so that this rule never starts a stage of the tile.
metal-only-gds: $(METAL_ONLY_ECO)/mcs_top.gds

$(METAL_ONLY_ECO)/mcs_top.gds: $(METAL_ONLY_ECO)/mcs_top.def $(TOP_CELL_GDS) $(TOP_FLOW)/merge_gds.py
	@[ -s $(TOP_TILE_GDS) ] || { echo "metal-only: no $(TOP_TILE_GDS)"; exit 1; }
	@echo "klayout: GDS of the changed mcs_top"
	@klayout -zz -r $(TOP_FLOW)/merge_gds.py -rd def_file=$< -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd lef_files_text="$(TOP_LEFS)" -rd cell_gds="$(TOP_CELL_GDS)" -rd block_gds="mcs_tile=$(TOP_TILE_GDS)" \
	  -rd top=mcs_top -rd out_file=$(@:.gds=.part.gds) > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@mv $(@:.gds=.part.gds) $@

# Sign-off of the changed top against its base, and its timing in a folder of its own.
# The testbench is left out: the patch changes the response that it checks.
metal-only-signoff: $(METAL_ONLY)/applied $(METAL_ONLY)/synth/mcs_top.v $(METAL_ONLY_ECO)/mcs_top.def $(METAL_ONLY_ECO)/mcs_top.gds
	$(SIGNOFF) run $(METAL_ONLY_CONFIG) --only $(METAL_ONLY_CHECKS) -j 4 --out $(METAL_ONLY)/signoff

metal-only-slack: $(METAL_ONLY)/applied $(METAL_ONLY)/synth/mcs_top.v $(METAL_ONLY_ECO)/mcs_top.def $(METAL_ONLY_ECO)/mcs_top.gds
	$(SIGNOFF) run $(METAL_ONLY_CONFIG) --only slack -j 4 --out $(METAL_ONLY)/signoff_slack

metal-only-trial: metal-only-signoff
