# ECO 1 of the top: synthesis of the patched RTL with gatesyn, the database edits with laypnr

ECO1_SYNTH := $(ECO1_TOP)/synth
ECO1_FINAL := $(addprefix $(ECO1_TOP)/final/mcs_top,.odb .def .v)

.PHONY: synth-eco1 eco1-top final-eco1 gds-eco1 image-eco1

# Synthesize the patched top as the top of release 1.1 was, with the tile's view
$(ECO1_SYNTH)/inputs.sha256: $(ECO1)/applied tools/synth.tcl $(wildcard constraints/*.sdc) $(TILE_VIEW) FORCE
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; sha256sum $(filter-out FORCE,$^) $(ECO1_RTL); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs of $(@D) changed"; fi

$(ECO1_SYNTH)/mcs_top.v: $(ECO1_SYNTH)/inputs.sha256 | $(SS_LIBS)
	@echo "gatesyn: patched mcs_top into $(ECO1_SYNTH)"
	@rm -rf $(ECO1_SYNTH)/rtl && mkdir -p $(ECO1_SYNTH)/rtl && cp $(ECO1_RTL) $(ECO1_SYNTH)/rtl/
	@set -o pipefail; $(GATESYN) tools/synth.tcl mcs_top $(ECO1_SYNTH) $(SS_LIB_DIR) $(ECO1_SYNTH)/rtl $(TILE_VIEW) 2>&1 \
	  | tee $(ECO1_SYNTH)/synth.log

synth-eco1: $(ECO1_SYNTH)/mcs_top.v

export ECO_PATCH := $(ECO1_TOP)/carry/patch.tcl

# The database edits on the routed 1.1 top, with incremental routing and repair
$(ECO1_TOP)/eco/inputs.sha256: $(TOP_PNR_DIR)/final/mcs_top.odb $(ECO1_TOP)/carry/patch.tcl $(TOP_TILE_LIBS) \
    $(TOP_CONSTRAINTS) $(TOP_COMMON) $(addprefix $(TOP_FLOW)/,eco1.tcl eco1_edit.tcl) $(TOP_ESTIMATE_HOOK) FORCE
	$(top_digest)

$(ECO1_TOP)/eco/mcs_top.odb $(ECO1_TOP)/eco/mcs_top.def &: $(ECO1_TOP)/eco/inputs.sha256
	$(call top_run,eco1,$(ECO1_TOP)/eco,eco1,final)

eco1-top: $(ECO1_TOP)/eco/mcs_top.odb

# Fill, the final netlist and timing on extracted wires, as for release 1.1
$(ECO1_TOP)/final/inputs.sha256: $(ECO1_TOP)/eco/mcs_top.odb $(TOP_TILE_LIBS) $(TOP_CONSTRAINTS) $(TOP_COMMON) \
    $(addprefix $(TOP_FLOW)/,final.tcl clock_trunk.tcl hop_timing.tcl) FORCE
	$(top_digest)

$(ECO1_FINAL) &: $(ECO1_TOP)/final/inputs.sha256
	$(call top_run,final,$(ECO1_TOP)/final,final,../mcs_top_eco1/eco)

final-eco1: $(ECO1_FINAL) $(ECO1_TOP)/final/mcs_top.gds

# Merge the GDS as for release 1.1
gds-eco1: $(ECO1_TOP)/final/mcs_top.gds

$(ECO1_TOP)/final/gds.sha256: $(ECO1_TOP)/final/mcs_top.def $(TOP_TILE_GDS) $(TOP_CELL_GDS) $(TOP_FLOW)/merge_gds.py FORCE
	$(top_digest)

$(ECO1_TOP)/final/mcs_top.gds: $(ECO1_TOP)/final/gds.sha256
	@echo "klayout: GDS of the ECO 1 mcs_top with $(TOP_TILE_GDS)"
	@/usr/bin/time -f "gds: %e s wall, %M KB peak" -o $(@D)/gds.time \
	  klayout -zz -r $(TOP_FLOW)/merge_gds.py -rd def_file=$(ECO1_TOP)/final/mcs_top.def -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd lef_files_text="$(TOP_LEFS)" -rd cell_gds="$(TOP_CELL_GDS)" -rd block_gds="mcs_tile=$(TOP_TILE_GDS)" \
	  -rd top=mcs_top -rd out_file=$(@:.gds=.part.gds) > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@mv $(@:.gds=.part.gds) $@
	@cat $(@D)/gds.time

# Draw the ECO'd top with openroad, once whole and once over the center with the ECO's cells highlighted
image-eco1: $(ECO1_TOP)/final/mcs_top.png $(ECO1_TOP)/final/mcs_top_eco1_cells.png

$(ECO1_TOP)/final/mcs_top.png: $(ECO1_TOP)/final/mcs_top.def $(TOP_FLOW)/save_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(ASAP7_DIR) TILE_LEF=$(TOP_TILE_LEF) \
	  PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1600 PICTURE_LAYERS="M4 M6 M7" PICTURE_DENSITY=0 \
	  taskset -c $(TOP_PNR_CPUS) $(TOP_PICTURE) -no_splash -threads $(TOP_PNR_THREADS) -exit \
	  $(TOP_FLOW)/save_picture.tcl > $(@D)/picture.log 2>&1

$(ECO1_TOP)/final/mcs_top_eco1_cells.png: $(ECO1_TOP)/final/mcs_top.def $(TOP_FLOW)/save_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(ASAP7_DIR) TILE_LEF=$(TOP_TILE_LEF) \
	  PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 PICTURE_LAYERS="" PICTURE_DENSITY=0 \
	  PICTURE_AREA="300 0 410 86.13" PICTURE_HIGHLIGHT=$(ECO1_TOP)/eco/eco1_cells.txt \
	  taskset -c $(TOP_PNR_CPUS) $(TOP_PICTURE) -no_splash -threads $(TOP_PNR_THREADS) -exit \
	  $(TOP_FLOW)/save_picture.tcl > $(@D)/picture_cells.log 2>&1
