# Top place and route with laypnr

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
TOP_PNR ?= laypnr
TOP_PNR_THREADS ?= 4
TOP_PNR_CPUS ?= 8-11
TOP_PICTURE ?= openroad

TOP_PNR_DIR := $(BUILD)/mcs_top
TOP_NETLIST ?= $(TOP_PNR_DIR)/synth/mcs_top.v
TOP_FUNC_SDC ?= constraints/mcs_top_func_900.sdc
TOP_LAYOUT_SDC ?= constraints/mcs_top_flow.sdc
TOP_SHIFT_SDC ?= constraints/mcs_top_shift.sdc
TOP_TILE_VIEWS ?= $(BUILD)/mcs_tile/views
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/mcs_tile.lef
TOP_TILE_LIB ?= $(TOP_TILE_VIEWS)/mcs_tile_SS.lib
TOP_TILE_LIBS := $(foreach corner,SS FF,$(TOP_TILE_VIEWS)/mcs_tile_$(corner).lib)
TOP_CONSTRAINTS := $(filter-out constraints/mcs_tile%,$(wildcard constraints/*.sdc))
TOP_FLOW := flow/top
TOP_COMMON := $(TOP_FLOW)/common.tcl flow/common/extract.tcl tools/extract_hook.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl
TOP_TILE_GDS ?= $(BUILD)/mcs_tile/final/mcs_tile.gds
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# laypnr's own commands stand in hooks, which the scripts source at named points
TOP_ROUTE_HOOK := tools/top_route_hook.tcl
TOP_ESTIMATE_HOOK := tools/top_estimate_hook.tcl
TOP_TREE_HOOK := tools/top_tree_hook.tcl
TOP_HOOKS := HOOK_EXTRACT=tools/extract_hook.tcl HOOK_ROUTE=$(TOP_ROUTE_HOOK) HOOK_ESTIMATES=$(TOP_ESTIMATE_HOOK) HOOK_TREE=$(TOP_TREE_HOOK)

.PHONY: floorplan-top place-top spares-top cts-top route-top eco-top final-top gds-top image-top clock-skew-top FORCE

# Keep a digest of a stage's inputs and of the tool's version that changes only with
# their content, so that a stage reruns on new content and never on a new date alone
define top_digest
	@mkdir -p $(@D)
	@{ $(TOP_PNR) -version; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "laypnr: inputs of $(@D) changed"; fi
endef

# Run one script of the top on pinned cores: script, stage folder, log name, stage it reads
define top_run
	@echo "laypnr: $(1) of mcs_top into $(2)"
	@PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 STAGE_DIR=$(2) THREADS=$(TOP_PNR_THREADS) \
	  TOP_NETLIST=$(TOP_NETLIST) TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) TILE_VIEWS=$(TOP_TILE_VIEWS) \
	  FUNC_SDC=$(TOP_FUNC_SDC) LAYOUT_SDC=$(TOP_LAYOUT_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) FLOORPLAN_DB=$(TOP_PNR_DIR)/floorplan/mcs_top.odb \
	  IN_DB=$(TOP_PNR_DIR)/$(4)/mcs_top.odb $(TOP_HOOKS) \
	  /usr/bin/time -f "$(3): %e s wall, %M KB peak" -o $(2)/$(3).time \
	  taskset -c $(TOP_PNR_CPUS) $(TOP_PNR) -threads $(TOP_PNR_THREADS) -exit $(TOP_FLOW)/$(1).tcl \
	  > $(2)/$(3).log 2>&1 || { tail -20 $(2)/$(3).log; exit 1; }
	@cat $(2)/$(3).time
endef

# Floorplan: tiles, pins, taps and the power grid
$(TOP_PNR_DIR)/floorplan/inputs.sha256: $(TOP_NETLIST) $(TOP_TILE_LEF) $(TOP_TILE_LIB) \
    $(addprefix $(TOP_FLOW)/,common.tcl floorplan.tcl pins.tcl power_grid.tcl) FORCE
	$(top_digest)

$(TOP_PNR_DIR)/floorplan/mcs_top.odb $(TOP_PNR_DIR)/floorplan/mcs_top.def &: $(TOP_PNR_DIR)/floorplan/inputs.sha256
	$(call top_run,floorplan,$(TOP_PNR_DIR)/floorplan,floorplan)

# Bump feed points for the IR check, and the crossbar pin order
$(TOP_PNR_DIR)/floorplan/mcs_top_bumps.toml $(TOP_PNR_DIR)/floorplan/mcs_top_bumps.csv &: \
    $(TOP_PNR_DIR)/floorplan/mcs_top.odb $(TOP_FLOW)/write_bumps.tcl
	$(call top_run,write_bumps,$(TOP_PNR_DIR)/floorplan,bumps)

$(TOP_PNR_DIR)/floorplan/mcs_top_xbar_pins.txt: $(TOP_PNR_DIR)/floorplan/mcs_top.odb $(TOP_FLOW)/write_pin_order.tcl
	$(call top_run,write_pin_order,$(TOP_PNR_DIR)/floorplan,pin_order)

floorplan-top: $(TOP_PNR_DIR)/floorplan/mcs_top.odb $(TOP_PNR_DIR)/floorplan/mcs_top_bumps.toml \
    $(TOP_PNR_DIR)/floorplan/mcs_top_xbar_pins.txt

# Placement: port buffers, regions, global and detailed placement, then the reports
$(TOP_PNR_DIR)/place/inputs.sha256: $(TOP_PNR_DIR)/floorplan/mcs_top.odb $(TOP_TILE_LIB) $(TOP_CONSTRAINTS) $(TOP_COMMON) \
    $(addprefix $(TOP_FLOW)/,place.tcl regions.tcl scan_chains.tcl link_columns.tcl report_place.tcl hop_timing.tcl band_tracks.tcl) FORCE
	$(top_digest)

$(TOP_PNR_DIR)/place/mcs_top.odb $(TOP_PNR_DIR)/place/mcs_top.def &: $(TOP_PNR_DIR)/place/inputs.sha256
	$(call top_run,place,$(TOP_PNR_DIR)/place,place)

place-top: $(TOP_PNR_DIR)/place/mcs_top.odb

# Spare cell islands on the placed top
$(TOP_PNR_DIR)/spares/inputs.sha256: $(TOP_PNR_DIR)/place/mcs_top.odb $(TOP_TILE_LIB) $(TOP_CONSTRAINTS) $(TOP_COMMON) \
    $(TOP_FLOW)/spares.tcl flow/common/spares.tcl FORCE
	$(top_digest)

$(TOP_PNR_DIR)/spares/mcs_top.odb $(TOP_PNR_DIR)/spares/mcs_top.def &: $(TOP_PNR_DIR)/spares/inputs.sha256
	$(call top_run,spares,$(TOP_PNR_DIR)/spares,spares,place)

spares-top: $(TOP_PNR_DIR)/spares/mcs_top.odb

# Clock tree, then setup and hold repair at both corners
$(TOP_PNR_DIR)/cts/inputs.sha256: $(TOP_PNR_DIR)/spares/mcs_top.odb $(TOP_TILE_LIBS) $(TOP_CONSTRAINTS) $(TOP_COMMON) \
    $(addprefix $(TOP_FLOW)/,cts.tcl clock_trunk.tcl hop_timing.tcl) $(TOP_ESTIMATE_HOOK) $(TOP_TREE_HOOK) FORCE
	$(top_digest)

$(TOP_PNR_DIR)/cts/mcs_top.odb $(TOP_PNR_DIR)/cts/mcs_top.def &: $(TOP_PNR_DIR)/cts/inputs.sha256
	$(call top_run,cts,$(TOP_PNR_DIR)/cts,cts,spares)

cts-top: $(TOP_PNR_DIR)/cts/mcs_top.odb

# Global route, repair, detailed route on M2 to M7
$(TOP_PNR_DIR)/route/inputs.sha256: $(TOP_PNR_DIR)/cts/mcs_top.odb $(TOP_TILE_LIBS) $(TOP_CONSTRAINTS) $(TOP_COMMON) \
    $(addprefix $(TOP_FLOW)/,route.tcl clock_trunk.tcl hop_timing.tcl band_tracks.tcl) $(TOP_ROUTE_HOOK) $(TOP_ESTIMATE_HOOK) FORCE
	$(top_digest)

$(TOP_PNR_DIR)/route/mcs_top.odb $(TOP_PNR_DIR)/route/mcs_top.def &: $(TOP_PNR_DIR)/route/inputs.sha256
	$(call top_run,route,$(TOP_PNR_DIR)/route,route,cts)

route-top: $(TOP_PNR_DIR)/route/mcs_top.odb

# ECO on the routed database: the last violations on extracted wires
$(TOP_PNR_DIR)/eco/inputs.sha256: $(TOP_PNR_DIR)/route/mcs_top.odb $(TOP_TILE_LIBS) $(TOP_CONSTRAINTS) $(TOP_COMMON) \
    $(addprefix $(TOP_FLOW)/,eco.tcl hop_timing.tcl) $(TOP_ESTIMATE_HOOK) FORCE
	$(top_digest)

$(TOP_PNR_DIR)/eco/mcs_top.odb $(TOP_PNR_DIR)/eco/mcs_top.def &: $(TOP_PNR_DIR)/eco/inputs.sha256
	$(call top_run,eco,$(TOP_PNR_DIR)/eco,eco,route)

eco-top: $(TOP_PNR_DIR)/eco/mcs_top.odb

# Fill, the final netlist and timing on extracted wires
TOP_FINAL := $(addprefix $(TOP_PNR_DIR)/final/mcs_top,.odb .def .v)

$(TOP_PNR_DIR)/final/inputs.sha256: $(TOP_PNR_DIR)/eco/mcs_top.odb $(TOP_TILE_LIBS) $(TOP_CONSTRAINTS) $(TOP_COMMON) \
    $(addprefix $(TOP_FLOW)/,final.tcl clock_trunk.tcl hop_timing.tcl) FORCE
	$(top_digest)

$(TOP_FINAL) &: $(TOP_PNR_DIR)/final/inputs.sha256
	$(call top_run,final,$(TOP_PNR_DIR)/final,final,eco)

final-top: $(TOP_FINAL) $(TOP_PNR_DIR)/final/mcs_top.gds

# Merge the cells' and the tile's GDS into the top's with KLayout, the tile as instances
TOP_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_TILE_LEF)
TOP_CELL_GDS := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds-top: $(TOP_PNR_DIR)/final/mcs_top.gds

$(TOP_PNR_DIR)/final/gds.sha256: $(TOP_PNR_DIR)/final/mcs_top.def $(TOP_TILE_GDS) $(TOP_CELL_GDS) $(TOP_FLOW)/merge_gds.py FORCE
	$(top_digest)

$(TOP_PNR_DIR)/final/mcs_top.gds: $(TOP_PNR_DIR)/final/gds.sha256
	@echo "klayout: GDS of mcs_top with $(TOP_TILE_GDS)"
	@/usr/bin/time -f "gds: %e s wall, %M KB peak" -o $(@D)/gds.time \
	  klayout -zz -r $(TOP_FLOW)/merge_gds.py -rd def_file=$(TOP_PNR_DIR)/final/mcs_top.def -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd lef_files_text="$(TOP_LEFS)" -rd cell_gds="$(TOP_CELL_GDS)" -rd block_gds="mcs_tile=$(TOP_TILE_GDS)" \
	  -rd top=mcs_top -rd out_file=$(@:.gds=.part.gds) > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@mv $(@:.gds=.part.gds) $@
	@cat $(@D)/gds.time

# Measure tile-to-center and port register skew at each corner; fails over the budget
clock-skew-top: $(foreach stage,cts final,$(foreach corner,SS FF,$(TOP_PNR_DIR)/$(stage)/clock_skew_$(corner).rpt))

define top_skew
$(TOP_PNR_DIR)/$(1)/clock_skew_$(2).rpt: $(TOP_PNR_DIR)/$(1)/mcs_top.odb $(TOP_TILE_VIEWS)/mcs_tile_$(2).lib \
    $(TOP_FUNC_SDC) $(addprefix $(TOP_FLOW)/,clock_skew.tcl clock_trunk.tcl common.tcl) $(TOP_ESTIMATE_HOOK)
	@echo "laypnr: clock skew of mcs_top at $(1), corner $(2)"
	@PLATFORM_DIR=$(ASAP7_DIR) STAGE_DIR=$(TOP_PNR_DIR)/$(1) THREADS=$(TOP_PNR_THREADS) TILE_VIEWS=$(TOP_TILE_VIEWS) $(TOP_HOOKS) \
	  IN_DB=$$< CORNER=$(2) FUNC_SDC=$(TOP_FUNC_SDC) PARASITICS=$(3) \
	  taskset -c $(TOP_PNR_CPUS) $(TOP_PNR) -threads $(TOP_PNR_THREADS) -exit $(TOP_FLOW)/clock_skew.tcl \
	  > $(TOP_PNR_DIR)/$(1)/clock_skew_$(2).log 2>&1 || { rm -f $$@; tail -30 $(TOP_PNR_DIR)/$(1)/clock_skew_$(2).log; exit 1; }
	@tail -1 $$@
endef
$(eval $(call top_skew,cts,SS,global_route))
$(eval $(call top_skew,cts,FF,global_route))
$(eval $(call top_skew,final,SS,extract))
$(eval $(call top_skew,final,FF,extract))

# Draw the placed and the routed layout with OpenROAD, which reads the DEF
image-top: $(TOP_PNR_DIR)/place/mcs_top.png $(TOP_PNR_DIR)/final/mcs_top.png

$(TOP_PNR_DIR)/place/mcs_top.png $(TOP_PNR_DIR)/final/mcs_top.png: $(TOP_PNR_DIR)/%/mcs_top.png: \
    $(TOP_PNR_DIR)/%/mcs_top.def $(TOP_FLOW)/save_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TILE_LEF=$(TOP_TILE_LEF) \
	  PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1600 PICTURE_LAYERS="$(if $(filter final,$*),M4 M6 M7,M9)" PICTURE_DENSITY=$(if $(filter final,$*),0,1) \
	  taskset -c $(TOP_PNR_CPUS) $(TOP_PICTURE) -no_splash -threads $(TOP_PNR_THREADS) -exit \
	  $(TOP_FLOW)/save_picture.tcl > $(@D)/picture.log 2>&1
