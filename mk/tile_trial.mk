# Trial of the req_ready qualifier as a metal-only change on the release 2.1 tile

TILE_TRIAL := $(BUILD)/tile_trial
TILE_TRIAL_RTL_PATCH := eco/tile_trial/rtl.patch
TILE_TRIAL_RTL = $(sort $(wildcard $(TILE_TRIAL)/rtl/*.sv))
TILE_TRIAL_CHANGES := eco/tile_trial/req_ready.tcl
TILE_TRIAL_DIGESTS := eco/release_2.1.sha256
TILE_TRIAL_ROUTED := $(BUILD)/mcs_tile/final
TILE_TRIAL_BASE := $(TILE_TRIAL)/base
TILE_TRIAL_FINAL := $(TILE_TRIAL)/final

.PHONY: tile-trial-sources tile-trial-base tile-trial-gds check-tile-trial-base

# Apply the patch to a fresh copy of rtl/, rebuilt whenever the patch or the RTL changes
$(TILE_TRIAL)/sources.sha256: $(TILE_TRIAL_RTL_PATCH) $(sort $(wildcard rtl/*.sv)) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "tile trial: inputs of the patched copy changed"; fi

$(TILE_TRIAL)/applied: $(TILE_TRIAL)/sources.sha256
	@echo "tile trial: applying $(TILE_TRIAL_RTL_PATCH) to a copy of rtl/"
	@rm -rf $(TILE_TRIAL)/rtl
	@cp -r rtl $(TILE_TRIAL)/
	@patch -s -d $(TILE_TRIAL) -p1 --no-backup-if-mismatch < $(TILE_TRIAL_RTL_PATCH)
	@touch $@

tile-trial-sources: $(TILE_TRIAL)/applied

# Take the routed tile as the base only if its DEF and GDS equal release 2.1's hand-off by
# digest. The copy is taken by content, never by a rule of the layout, so that this target
# never starts a stage of the tile.
define tile_trial_base_check
	@for view in def gds; do \
	  want=$$(awk -v v=mcs_tile/mcs_tile.$$view '$$2 == v { print $$1 }' $(TILE_TRIAL_DIGESTS)); \
	  have=$$(sha256sum $(1)/mcs_tile.$$view | cut -d' ' -f1); \
	  if [ -z "$$want" ]; then echo "tile trial: no digest of mcs_tile.$$view in $(TILE_TRIAL_DIGESTS)"; exit 1; fi; \
	  if [ "$$want" != "$$have" ]; then \
	    echo "tile trial: $(1)/mcs_tile.$$view ($${have:0:16}...) is not release 2.1's ($${want:0:16}...); stopping"; exit 1; fi; \
	  echo "tile trial: $(1)/mcs_tile.$$view equals release 2.1's hand-off ($${want:0:16}...)"; \
	done
endef

$(TILE_TRIAL_BASE)/mcs_tile.sha256: $(TILE_TRIAL_DIGESTS) FORCE
	@for suffix in odb def gds; do \
	  [ -s $(TILE_TRIAL_ROUTED)/mcs_tile.$$suffix ] || { echo "tile trial: no $(TILE_TRIAL_ROUTED)/mcs_tile.$$suffix; make final-tile gds-tile first"; exit 1; }; \
	done
	$(call tile_trial_base_check,$(TILE_TRIAL_ROUTED))
	@mkdir -p $(@D)
	@sha256sum $(addprefix $(TILE_TRIAL_ROUTED)/mcs_tile.,odb def gds) > $@.new
	@if cmp -s $@.new $@ && [ -s $(@D)/mcs_tile.odb ]; then rm $@.new; else \
	  echo "tile trial: copying the routed tile from $(TILE_TRIAL_ROUTED)"; \
	  cp $(addprefix $(TILE_TRIAL_ROUTED)/mcs_tile.,odb def gds) $(@D)/ && mv $@.new $@; fi

tile-trial-base: $(TILE_TRIAL_BASE)/mcs_tile.sha256

TILE_TRIAL_CHECK_DIR ?= $(TILE_TRIAL_BASE)
check-tile-trial-base:
	$(call tile_trial_base_check,$(TILE_TRIAL_CHECK_DIR))

# Merge the cells' GDS into the changed tile, as for the routed tile
tile-trial-gds: $(TILE_TRIAL_FINAL)/mcs_tile.gds

$(TILE_TRIAL_FINAL)/gds.sha256: $(TILE_TRIAL_FINAL)/mcs_tile.def $(TILE_CELL_GDS) flow/common/gds_dates.py FORCE
	$(tile_digest)

$(TILE_TRIAL_FINAL)/mcs_tile.gds: $(TILE_TRIAL_FINAL)/gds.sha256
	@echo "klayout: GDS of the trial mcs_tile"
	@$(or $(PYTHON_EXE),python3) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(ASAP7_DIR)/KLayout/asap7.lyt --output $(@D)/klayout.lyt \
	  --lef-files $(TILE_LEFS) --reference-dir $(@D) > $(@D)/gds.log 2>&1
	@klayout -zz -rd design_name=mcs_tile -rd in_def=$(@D)/mcs_tile.def -rd in_files="$(TILE_CELL_GDS)" \
	  -rd layer_map= -rd seal_file= -rd out_file=$(@:.gds=.part.gds) -rd tech_file=$(@D)/klayout.lyt \
	  -rm $(FLOW_HOME)/util/def2stream.py >> $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@klayout -zz -rd in_file=$(@:.gds=.part.gds) -rd out_file=$(@:.gds=.dated.gds) \
	  -r flow/common/gds_dates.py >> $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@rm $(@:.gds=.part.gds)
	@mv $(@:.gds=.dated.gds) $@

# The changed tile's abstract pins against release 2.1's, by the link pin table and by the
# whole pin list of the released abstract
.PHONY: check-tile-trial-abstract
check-tile-trial-abstract: $(TILE_TRIAL)/views/mcs_tile.lef
	python3 flow/handoff/compare_lef_pins.py $(ABSTRACT_REFERENCE)/mcs_tile_1.2_link_pins.tsv $< --pins $(TILE_LINK_PINS)
	python3 flow/handoff/compare_lef_pins.py $(BUILD)/mcs_tile/views/mcs_tile.lef $<
