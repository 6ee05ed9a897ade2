# Parasitics for the project's own checks, extracted by laypnr from each final database

BUILD ?= build
CHECKS_DIR ?= $(BUILD)/checks
CHECKS_PNR ?= laypnr
CHECKS_THREADS ?= 4

.PHONY: spef-checks

# Extract one level: level name, its layout folder
TOP_DIR ?= $(BUILD)/mcs_top
TILE_LAYOUT_DIR ?= $(BUILD)/mcs_tile
define checks_spef
$(CHECKS_DIR)/spef/$(1).spef: $(2)/final/$(1).odb flow/checks/write_spef.tcl
	@mkdir -p $$(@D)
	@echo "laypnr: parasitics of $(1)"
	@IN_DB=$$< OUT_SPEF=$$@.part THREADS=$(CHECKS_THREADS) \
	  $(CHECKS_PNR) -threads $(CHECKS_THREADS) -exit flow/checks/write_spef.tcl > $(CHECKS_DIR)/spef/$(1).log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/spef/$(1).log; exit 1; }
	@mv $$@.part $$@
endef
$(eval $(call checks_spef,mcs_tile,$(TILE_LAYOUT_DIR)))
$(eval $(call checks_spef,mcs_top,$(TOP_DIR)))

spef-checks: $(CHECKS_DIR)/spef/mcs_tile.spef $(CHECKS_DIR)/spef/mcs_top.spef
