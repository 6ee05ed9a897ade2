# Hand-off views with laypnr

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
HANDOFF_PNR ?= laypnr
HANDOFF_THREADS ?= 4
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_FLOW := flow/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Final layouts, which are read here and never rebuilt
HANDOFF_TILE_FINAL := $(BUILD)/mcs_tile/final
HANDOFF_TILE_VIEWS := $(BUILD)/mcs_tile/views
HANDOFF_TOP_FINAL := $(BUILD)/mcs_top/final
HANDOFF_XBAR_PLAN := $(wildcard $(BUILD)/mcs_top/floorplan/mcs_top_xbar_pins.txt)

HANDOFF_SESSION := $(HANDOFF_FLOW)/session.tcl flow/common/kit.tcl
HANDOFF_SDC_mcs_tile := $(filter-out constraints/mcs_top%,$(wildcard constraints/*.sdc))
HANDOFF_SDC_mcs_top := $(filter-out constraints/mcs_tile%,$(wildcard constraints/*.sdc))
HANDOFF_MODES_mcs_tile := func func_900 shift
HANDOFF_MODES_mcs_top := func func_sw_off func_900 func_sw_off_900 shift

.PHONY: handoff FORCE

handoff_quote = '$(subst ','\'',$(1))'
handoff_comma := ,
handoff_empty :=
handoff_space := $(handoff_empty) $(handoff_empty)

# Keep a digest of a step's inputs and of the tool's version that changes only with their content.
# The final layouts are hashed without being prerequisites, so a hand-off never starts the layout flow.
define handoff_digest
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "handoff: $$file is missing, build the layout first"; exit 1; }; done
	@{ $(HANDOFF_PNR) -version; sha256sum $(filter-out FORCE,$^) $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: inputs of $(@D) changed"; fi
endef

# Run the command of a step and record it beside each output for the manifest: step, command, outputs
define handoff_run
	@echo "handoff: $(1)"
	@mkdir -p $(HANDOFF_WORK)/$(1) $(sort $(dir $(3)))
	@/usr/bin/time -f "$(1): %e s wall, %M KB peak" -o $(HANDOFF_WORK)/$(1)/run.time $(2) \
	  > $(HANDOFF_WORK)/$(1)/run.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/run.log; exit 1; }
	@for file in $(3); do printf '%s\t%s\n' "$$file" $(call handoff_quote,$(2)); done > $(HANDOFF_WORK)/$(1)/commands.tsv
	@cat $(HANDOFF_WORK)/$(1)/run.time
endef

# Run a check of a step into its report, which is kept only when it passes: step, command
define handoff_check
	@echo "handoff: $(1)"
	@$(2) > $@.part 2>&1 || { cat $@.part; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@tail -1 $@
endef

# Copy a file as it is: step, source, copy, a file that the source must be newer than
define handoff_copy
$(HANDOFF_WORK)/$(1)/inputs.sha256: FORCE
	$$(call handoff_digest,$(2) $(4))
$(3): $(HANDOFF_WORK)/$(1)/inputs.sha256
	$(if $(4),@test $(2) -nt $(4) || { echo "handoff: $(2) is older than $(4) and must be rebuilt"; exit 1; })
	$$(call handoff_run,$(1),cp $(2) $(3),$(3))
HANDOFF_FILES += $(3)
endef

$(eval $(call handoff_copy,mcs_tile/gds,$(HANDOFF_TILE_FINAL)/mcs_tile.gds,$(HANDOFF_DIR)/mcs_tile/mcs_tile.gds,$(HANDOFF_TILE_FINAL)/mcs_tile.def))
$(eval $(call handoff_copy,mcs_tile/netlist,$(HANDOFF_TILE_FINAL)/mcs_tile.v,$(HANDOFF_DIR)/mcs_tile/mcs_tile.v))
$(eval $(call handoff_copy,mcs_tile/netlist_pg,$(HANDOFF_TILE_FINAL)/mcs_tile_pg.v,$(HANDOFF_DIR)/mcs_tile/mcs_tile_pg.v))
$(eval $(call handoff_copy,mcs_tile/abstract,$(HANDOFF_TILE_VIEWS)/mcs_tile.lef,$(HANDOFF_DIR)/mcs_tile/mcs_tile.lef))
$(eval $(call handoff_copy,mcs_top/gds,$(HANDOFF_TOP_FINAL)/mcs_top.gds,$(HANDOFF_DIR)/mcs_top/mcs_top.gds,$(HANDOFF_TOP_FINAL)/mcs_top.def))
$(eval $(call handoff_copy,mcs_top/netlist,$(HANDOFF_TOP_FINAL)/mcs_top.v,$(HANDOFF_DIR)/mcs_top/mcs_top.v))
$(eval $(call handoff_copy,mcs_top/upf,upf/mcs_top.upf,$(HANDOFF_DIR)/mcs_top/mcs_top.upf))
$(eval $(call handoff_copy,pin_order_document,doc/pin_order_link.rst,$(HANDOFF_DIR)/pin_order_link.rst))
$(eval $(call handoff_copy,pin_order_xbar_document,doc/pin_order_xbar.rst,$(HANDOFF_DIR)/pin_order_xbar.rst))

# Extract a level once and write its parasitics under every corner's name: level
define handoff_parasitics
HANDOFF_SPEF_$(1) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)
HANDOFF_COMMAND_$(1)/parasitics := env IN_DB=$(BUILD)/$(1)/final/$(1).odb OUT_DIR=$(HANDOFF_DIR)/$(1) \
  SPEF_CORNERS=$(subst $(handoff_space),$(handoff_comma),$(HANDOFF_CORNERS)) THREADS=$(HANDOFF_THREADS) \
  $(HANDOFF_PNR) -threads $(HANDOFF_THREADS) -exit $(HANDOFF_FLOW)/parasitics.tcl
$(HANDOFF_WORK)/$(1)/parasitics/inputs.sha256: $(HANDOFF_FLOW)/parasitics.tcl FORCE
	$$(call handoff_digest,$(BUILD)/$(1)/final/$(1).odb $(HANDOFF_RULES))
$$(HANDOFF_SPEF_$(1)) &: $(HANDOFF_WORK)/$(1)/parasitics/inputs.sha256
	$$(call handoff_run,$(1)/parasitics,$$(HANDOFF_COMMAND_$(1)/parasitics),$$(HANDOFF_SPEF_$(1)))
HANDOFF_FILES += $$(HANDOFF_SPEF_$(1))
endef
$(eval $(call handoff_parasitics,mcs_tile))
$(eval $(call handoff_parasitics,mcs_top))

# Run one session of a level at one corner on its extracted wires: level, step, script, constraints,
# output, the tile's view at the top, corner
define handoff_session
HANDOFF_COMMAND_$(1)/$(2) := env IN_DB=$(BUILD)/$(1)/final/$(1).odb CORNER=$(7) \
  SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(7).spef $(if $(6),TILE_LIB=$(6)) SDC_FILE=$(strip $(4)) OUT_FILE=$(strip $(5)) \
  THREADS=$(HANDOFF_THREADS) $(HANDOFF_PNR) -threads $(HANDOFF_THREADS) -exit $(HANDOFF_FLOW)/$(3)
$(HANDOFF_WORK)/$(1)/$(2)/inputs.sha256: $(HANDOFF_DIR)/$(1)/$(1)_$(7).spef $(6) $(HANDOFF_SESSION) \
    $(HANDOFF_FLOW)/$(3) $(HANDOFF_SDC_$(1)) FORCE
	$$(call handoff_digest,$(BUILD)/$(1)/final/$(1).odb)
$(5): $(HANDOFF_WORK)/$(1)/$(2)/inputs.sha256
	$$(call handoff_run,$(1)/$(2),$$(HANDOFF_COMMAND_$(1)/$(2)),$(5))
HANDOFF_FILES += $(5)
endef

# Write the timing views, each corner in a session of its own, from constraints without input drivers
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_session,mcs_tile,views_$(corner),views.tcl,\
  constraints/mcs_tile_views.sdc,$(HANDOFF_DIR)/mcs_tile/mcs_tile_$(corner).lib,,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_session,mcs_top,views_$(corner),views.tcl,\
  constraints/mcs_top_views.sdc,$(HANDOFF_DIR)/mcs_top/mcs_top_$(corner).lib,$(HANDOFF_DIR)/mcs_tile/mcs_tile_$(corner).lib,$(corner))))

# Write each mode's constraints at the slow corner, with the port delays resolved on the layout
$(foreach mode,$(HANDOFF_MODES_mcs_tile),$(eval $(call handoff_session,mcs_tile,sdc_$(mode),constraints.tcl,\
  constraints/mcs_tile_$(mode).sdc,$(HANDOFF_DIR)/mcs_tile/mcs_tile_$(mode).sdc,,SS)))
$(foreach mode,$(HANDOFF_MODES_mcs_top),$(eval $(call handoff_session,mcs_top,sdc_$(mode),constraints.tcl,\
  constraints/mcs_top_$(mode).sdc,$(HANDOFF_DIR)/mcs_top/mcs_top_$(mode).sdc,$(HANDOFF_DIR)/mcs_tile/mcs_tile_SS.lib,SS)))

# Write the top's netlist with supplies, which get ports as in its abstract
HANDOFF_COMMAND_mcs_top/netlist_pg := env IN_DB=$(HANDOFF_TOP_FINAL)/mcs_top.odb \
  OUT_FILE=$(HANDOFF_DIR)/mcs_top/mcs_top_pg.v THREADS=$(HANDOFF_THREADS) \
  $(HANDOFF_PNR) -threads $(HANDOFF_THREADS) -exit $(HANDOFF_FLOW)/pg_netlist.tcl

$(HANDOFF_WORK)/mcs_top/netlist_pg/inputs.sha256: $(HANDOFF_FLOW)/pg_netlist.tcl FORCE
	$(call handoff_digest,$(HANDOFF_TOP_FINAL)/mcs_top.odb)

$(HANDOFF_DIR)/mcs_top/mcs_top_pg.v: $(HANDOFF_WORK)/mcs_top/netlist_pg/inputs.sha256
	$(call handoff_run,mcs_top/netlist_pg,$(HANDOFF_COMMAND_mcs_top/netlist_pg),$@)

HANDOFF_FILES += $(HANDOFF_DIR)/mcs_top/mcs_top_pg.v

# Write the top's own abstract, with its pin fronts open
HANDOFF_COMMAND_mcs_top/abstract := env IN_DB=$(HANDOFF_TOP_FINAL)/mcs_top.odb \
  OUT_FILE=$(HANDOFF_DIR)/mcs_top/mcs_top.lef THREADS=$(HANDOFF_THREADS) \
  $(HANDOFF_PNR) -threads $(HANDOFF_THREADS) -exit $(HANDOFF_FLOW)/abstract.tcl

$(HANDOFF_WORK)/mcs_top/abstract/inputs.sha256: $(HANDOFF_FLOW)/abstract.tcl FORCE
	$(call handoff_digest,$(HANDOFF_TOP_FINAL)/mcs_top.odb)

$(HANDOFF_DIR)/mcs_top/mcs_top.lef: $(HANDOFF_WORK)/mcs_top/abstract/inputs.sha256
	$(call handoff_run,mcs_top/abstract,$(HANDOFF_COMMAND_mcs_top/abstract),$@)

HANDOFF_FILES += $(HANDOFF_DIR)/mcs_top/mcs_top.lef

# Write the pin orders from the final DEFs: step, DEF, options, output, other files it reads
define handoff_pins
HANDOFF_COMMAND_$(1) := python3 $(HANDOFF_FLOW)/pin_order.py --def $(2) $(3) --out $(4)
$(HANDOFF_WORK)/$(1)/inputs.sha256: $(HANDOFF_FLOW)/pin_order.py FORCE
	$$(call handoff_digest,$(2) $(5))
$(4): $(HANDOFF_WORK)/$(1)/inputs.sha256
	$$(call handoff_run,$(1),$$(HANDOFF_COMMAND_$(1)),$(4))
HANDOFF_FILES += $(4)
endef

$(eval $(call handoff_pins,mcs_tile/link_pins,$(HANDOFF_TILE_FINAL)/mcs_tile.def,--side link --lanes 8,$(HANDOFF_DIR)/mcs_tile/mcs_tile_link_pins.txt))
$(eval $(call handoff_pins,mcs_top/link_pins,$(HANDOFF_TOP_FINAL)/mcs_top.def,--side link --lanes 64,$(HANDOFF_DIR)/mcs_top/mcs_top_link_pins.txt))

# Hold the crossbar pins to the floorplan's order where the floorplan wrote one
$(eval $(call handoff_pins,mcs_top/crossbar_pins,$(HANDOFF_TOP_FINAL)/mcs_top.def,--side crossbar $(if $(HANDOFF_XBAR_PLAN),--floorplan $(HANDOFF_XBAR_PLAN)),$(HANDOFF_DIR)/mcs_top/mcs_top_xbar_pins.txt,$(HANDOFF_XBAR_PLAN)))

# Check a hand-off file into a report: report name, files it reads, sources it reads, command
define handoff_checked
$(HANDOFF_WORK)/checks/$(1)/inputs.sha256: $(2) FORCE
	$$(call handoff_digest,$(3))
$(HANDOFF_WORK)/checks/$(1).txt: $(HANDOFF_WORK)/checks/$(1)/inputs.sha256
	$$(call handoff_check,check $(1),$(4))
HANDOFF_CHECKS += $(HANDOFF_WORK)/checks/$(1).txt
endef

# Check that the abstracts' signal pins are open
$(foreach level,mcs_tile mcs_top,$(eval $(call handoff_checked,$(level)_abstract,\
  $(HANDOFF_DIR)/$(level)/$(level).lef $(HANDOFF_FLOW)/check_abstract.py,,\
  python3 $(HANDOFF_FLOW)/check_abstract.py $(HANDOFF_DIR)/$(level)/$(level).lef)))

# Check the tile's views against the ones that the layout flow wrote for the top
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_checked,mcs_tile_$(corner)_views,\
  $(HANDOFF_DIR)/mcs_tile/mcs_tile_$(corner).lib $(HANDOFF_FLOW)/compare_liberty.py,$(HANDOFF_TILE_VIEWS)/mcs_tile_$(corner).lib,\
  python3 $(HANDOFF_FLOW)/compare_liberty.py $(HANDOFF_TILE_VIEWS)/mcs_tile_$(corner).lib $(HANDOFF_DIR)/mcs_tile/mcs_tile_$(corner).lib)))

# List every file with its digest and the command that wrote it, once the checks pass
$(HANDOFF_WORK)/manifest/inputs.sha256: $(HANDOFF_FILES) $(HANDOFF_FLOW)/manifest.py FORCE
	$(call handoff_digest,)

$(HANDOFF_DIR)/MANIFEST.tsv: $(HANDOFF_WORK)/manifest/inputs.sha256 | $(HANDOFF_CHECKS)
	@echo "handoff: manifest"
	@python3 $(HANDOFF_FLOW)/manifest.py --dir $(HANDOFF_DIR) --work $(HANDOFF_WORK)

handoff: $(HANDOFF_DIR)/MANIFEST.tsv $(HANDOFF_CHECKS)
