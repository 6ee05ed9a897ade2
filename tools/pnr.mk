# Tile place and route with laypnr

PNR ?= laypnr
PNR_THREADS ?= $(or $(THREADS),4)
TILE_DIR := $(BUILD)/mcs_tile
TILE_NETLIST ?= $(TILE_DIR)/synth/mcs_tile.v
TILE_SDC ?= constraints/mcs_tile_flow.sdc
TILE_FUNC_SDC ?= constraints/mcs_tile_func_900.sdc
TILE_VIEWS_SDC ?= constraints/mcs_tile_views.sdc
TILE_CONSTRAINTS := $(filter-out constraints/mcs_top%,$(wildcard constraints/*.sdc))
TILE_FLOW := flow/tile
TILE_SHARED := $(wildcard flow/common/*.tcl) $(TILE_FLOW)/report.tcl tools/extract_hook.tcl

.PHONY: FORCE

# Keep a digest of a stage's inputs that changes only with their content,
# so that a stage reruns on new content and never on a new date alone
define tile_digest
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one stage from the database of the one before: STAGE, previous, corners, log name
define tile_run
	@echo "laypnr: $(1) of mcs_tile, corners $(3)"
	@NETLIST=$(TILE_NETLIST) SDC_FILE=$(TILE_SDC) FUNC_SDC_FILE=$(TILE_FUNC_SDC) \
	  VIEWS_SDC_FILE=$(TILE_VIEWS_SDC) HOOK_EXTRACT=tools/extract_hook.tcl IN_DB=$(TILE_DIR)/$(2)/mcs_tile.odb \
	  OUT_DIR=$(TILE_DIR)/$(1) THREADS=$(PNR_THREADS) CORNERS="$(3)" \
	  /usr/bin/time -f "$(4): %e s wall, %M KB peak" -o $(TILE_DIR)/$(1)/$(4).time \
	  $(PNR) -threads $(PNR_THREADS) -exit $(TILE_FLOW)/$(1).tcl > $(TILE_DIR)/$(1)/$(4).log 2>&1 \
	  || { tail -20 $(TILE_DIR)/$(1)/$(4).log; exit 1; }
	@cat $(TILE_DIR)/$(1)/$(4).time
endef

# Rules of one stage: STAGE, previous stage, corners
define tile_stage
.PHONY: $(1)-tile
$(TILE_DIR)/$(1)/inputs.sha256: $(if $(2),$(TILE_DIR)/$(2)/mcs_tile.odb,$(TILE_NETLIST)) \
    $(TILE_CONSTRAINTS) $(TILE_FLOW)/$(1).tcl $(TILE_SHARED) FORCE
	$$(tile_digest)
$(TILE_DIR)/$(1)/mcs_tile.odb $(TILE_DIR)/$(1)/mcs_tile.def &: $(TILE_DIR)/$(1)/inputs.sha256
	$$(call tile_run,$(1),$(2),$(3),$(1))
$(1)-tile: $(TILE_DIR)/$(1)/mcs_tile.odb
endef

# Setup is repaired at the slow corner alone until the tree is built,
# then hold at the fast corner as well. The spare cells join after placement.
$(eval $(call tile_stage,floorplan,,SS))
$(eval $(call tile_stage,scan,floorplan,SS))
$(eval $(call tile_stage,place,scan,SS))
$(eval $(call tile_stage,spares,place,SS))
$(eval $(call tile_stage,cts,spares,SS FF))
$(eval $(call tile_stage,route,cts,SS FF))
$(eval $(call tile_stage,final,route,SS FF))

# Write the views, each corner in a session of its own
TILE_VIEWS := $(TILE_DIR)/views/mcs_tile.lef $(foreach corner,SS TT FF,$(TILE_DIR)/views/mcs_tile_$(corner).lib)

$(TILE_DIR)/views/inputs.sha256: $(TILE_DIR)/final/mcs_tile.odb $(TILE_CONSTRAINTS) \
    $(TILE_FLOW)/views.tcl $(TILE_SHARED) FORCE
	$(tile_digest)

$(TILE_VIEWS) &: $(TILE_DIR)/views/inputs.sha256
	$(call tile_run,views,final,SS,views_SS)
	$(call tile_run,views,final,TT,views_TT)
	$(call tile_run,views,final,FF,views_FF)

.PHONY: views-tile
views-tile: $(TILE_VIEWS)

# Hold the routed tile to its floorplan and scan targets
.PHONY: check-floorplan-tile
check-floorplan-tile: $(TILE_DIR)/final/mcs_tile.def
	python3 flow/checks/check_tile_floorplan.py --def $< --flow $(TILE_FLOW)

# Draw the final layout with OpenROAD, which reads the DEF
.PHONY: image-tile
image-tile: $(TILE_DIR)/final/mcs_tile.png

$(TILE_DIR)/final/mcs_tile.png: $(TILE_DIR)/final/mcs_tile.def $(TILE_FLOW)/image.tcl
	QT_QPA_PLATFORM=offscreen IN_DEF=$< OUT_IMAGE=$@ \
	  openroad -no_splash -threads $(PNR_THREADS) -exit $(TILE_FLOW)/image.tcl > $(TILE_DIR)/final/image.log 2>&1

# Merge the cells' GDS into the final layout with KLayout, by the platform's
# own merge script, which reads the LEF paths of a generated technology file
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
TILE_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: gds-tile
gds-tile: $(TILE_DIR)/final/mcs_tile.gds

$(TILE_DIR)/final/gds.sha256: $(TILE_DIR)/final/mcs_tile.def $(TILE_CELL_GDS) flow/common/gds_dates.py FORCE
	$(tile_digest)

$(TILE_DIR)/final/mcs_tile.gds: $(TILE_DIR)/final/gds.sha256
	$(or $(PYTHON_EXE),python3) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(ASAP7_DIR)/KLayout/asap7.lyt --output $(TILE_DIR)/final/klayout.lyt \
	  --lef-files $(TILE_LEFS) --reference-dir $(TILE_DIR)/final
	klayout -zz -rd design_name=mcs_tile -rd in_def=$(TILE_DIR)/final/mcs_tile.def -rd in_files="$(TILE_CELL_GDS)" \
	  -rd layer_map= -rd seal_file= -rd out_file=$(@:.gds=.part.gds) \
	  -rd tech_file=$(TILE_DIR)/final/klayout.lyt \
	  -rm $(FLOW_HOME)/util/def2stream.py > $(TILE_DIR)/final/gds.log 2>&1
	klayout -zz -rd in_file=$(@:.gds=.part.gds) -rd out_file=$(@:.gds=.dated.gds) \
	  -r flow/common/gds_dates.py >> $(TILE_DIR)/final/gds.log 2>&1
	rm $(@:.gds=.part.gds)
	mv $(@:.gds=.dated.gds) $@
