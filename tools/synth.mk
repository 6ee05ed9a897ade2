# Synthesis with gatesyn, equivalence with eqcheck

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
EQCHECK ?= eqcheck

ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIB_DIR := $(BUILD)/lib/asap7_ss
SS_LIB_SOURCES := $(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
SS_LIBS := $(patsubst %.gz,%,$(addprefix $(SS_LIB_DIR)/,$(notdir $(SS_LIB_SOURCES))))

RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_INPUTS := $(RTL) $(wildcard constraints/*.sdc) tools/synth.tcl

TILE_SYNTH := $(BUILD)/mcs_tile/synth
TOP_SYNTH := $(BUILD)/mcs_top/synth
TILE_EQ := $(BUILD)/mcs_tile/eqcheck

.PHONY: synth synth-tile synth-top equiv-tile FORCE

synth: synth-tile synth-top
synth-tile: $(TILE_SYNTH)/mcs_tile.v
synth-top: $(TOP_SYNTH)/mcs_top.v

# Unpack the slow corner's Liberty of the three thresholds
$(SS_LIB_DIR)/%.lib: $(ASAP7_NLDM)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@.part && mv $@.part $@

$(SS_LIB_DIR)/%.lib: $(ASAP7_NLDM)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Keep a digest of the inputs that changes only with their content, so that
# synthesis reruns on new content and never on a new date alone
define synth_digest
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs of $(@D) changed"; fi
endef

# Synthesize one level from a copy of the RTL, which the equivalence check reads too: top, output
# folder, the tile's view at the top
define synth_run
	@echo "gatesyn: $(1) into $(2)"
	@rm -rf $(2)/rtl && mkdir -p $(2)/rtl && cp $(RTL) $(2)/rtl/
	@set -o pipefail; $(GATESYN) tools/synth.tcl $(1) $(2) $(SS_LIB_DIR) $(2)/rtl $(3) 2>&1 | tee $(2)/synth.log
endef

$(TILE_SYNTH)/inputs.sha256: $(SYNTH_INPUTS) FORCE
	$(synth_digest)

$(TILE_SYNTH)/mcs_tile.v: $(TILE_SYNTH)/inputs.sha256 | $(SS_LIBS)
	$(call synth_run,mcs_tile,$(TILE_SYNTH))

# The tile stays a black box at the top, timed from the view that the tile's layout writes.
# The view is a prerequisite, so a build from an empty folder lays out the tile first.
TILE_VIEW := $(BUILD)/mcs_tile/views/mcs_tile_SS.lib

$(TOP_SYNTH)/inputs.sha256: $(SYNTH_INPUTS) $(TILE_VIEW) FORCE
	$(synth_digest)

$(TOP_SYNTH)/mcs_top.v: $(TOP_SYNTH)/inputs.sha256 | $(SS_LIBS)
	$(call synth_run,mcs_top,$(TOP_SYNTH),$(TILE_VIEW))

# Prove the synthesized tile equal to the RTL. eqcheck refuses paths through a link and inputs in its
# own folder, so it runs in the real folder with its inputs one folder below.
TILE_RTL = $(sort $(wildcard $(TILE_SYNTH)/rtl/*.sv))

equiv-tile: $(TILE_SYNTH)/mcs_tile.v | $(SS_LIBS)
	@echo "eqcheck: mcs_tile netlist against the RTL"
	@rm -rf $(TILE_EQ)
	@mkdir -p $(TILE_EQ)/in
	@cp $(TILE_SYNTH)/mcs_tile.v $(TILE_EQ)/in/
	@cp -r $(TILE_SYNTH)/stages $(TILE_EQ)/in/stages
	$(GATESYN) ref --top mcs_tile $(addprefix --lib ,$(SS_LIBS)) --threads 4 \
	  --findings $(TILE_EQ)/in/findings.txt -o $(TILE_EQ)/in/ref.v \
	  $(filter %_pkg.sv,$(TILE_RTL)) $(filter-out %_pkg.sv,$(TILE_RTL))
	@sed "s|@LIBERTY@|$(shell for lib in $(SS_LIBS); do printf "'%s', " $$(realpath $$lib); done)|; s|, \]|]|" \
	  tools/eqcheck_tile.yaml > $(TILE_EQ)/job.yaml
	@set -o pipefail; cd $$(realpath $(TILE_EQ)) && $(EQCHECK) --config job.yaml 2>&1 | tee run.log

# Prove the synthesized top equal to the RTL, the tiles compared at their pins. The synthesis stages
# name the tile, which they do not define, so the proof runs without their hints. TOP_EQ_NETLIST can
# name another netlist, such as a damaged copy for a fault run.
TOP_EQ ?= $(BUILD)/mcs_top/eqcheck
TOP_EQ_NETLIST ?= $(TOP_SYNTH)/mcs_top.v
TOP_RTL = $(sort $(wildcard $(TOP_SYNTH)/rtl/*.sv))

.PHONY: equiv-top
equiv-top: $(TOP_EQ_NETLIST) | $(SS_LIBS)
	@echo "eqcheck: mcs_top netlist ($(TOP_EQ_NETLIST)) against the RTL"
	@rm -rf $(TOP_EQ)
	@mkdir -p $(TOP_EQ)/in
	@cp $(TOP_EQ_NETLIST) $(TOP_EQ)/in/mcs_top.v
	$(GATESYN) ref --top mcs_top --blackbox mcs_tile $(addprefix --lib ,$(SS_LIBS)) --threads 4 \
	  --findings $(TOP_EQ)/in/findings.txt -o $(TOP_EQ)/in/ref.v \
	  $(filter %_pkg.sv,$(TOP_RTL)) $(filter-out %_pkg.sv,$(TOP_RTL))
	@sed "s|@LIBERTY@|$(shell for lib in $(SS_LIBS); do printf "'%s', " $$(realpath $$lib); done)|; s|, \]|]|" \
	  tools/eqcheck_top.yaml > $(TOP_EQ)/job.yaml
	@set -o pipefail; cd $$(realpath $(TOP_EQ)) && $(EQCHECK) --config job.yaml 2>&1 | tee run.log

# Prove the placed tile, with its scan flip-flops, chains and repair buffers, equal to the RTL.
# The chains drive scan_out, which the RTL ties low, so scan_out leaves the reference and a copy of
# the netlist. PLACE_NETLIST can name another netlist, such as a damaged copy for a fault run.
PLACE_NETLIST ?= $(BUILD)/mcs_tile/place/mcs_tile.v
PLACE_EQ := $(BUILD)/mcs_tile/eqcheck_place
SCAN_OUT_TO_WIRE := $$n = s/,\n\s*scan_out(?=[,)])//; $$n += s/^(\s*)output (\[\d+:0\] )scan_out;/$$1wire $$2scan_out;/m; \
  $$n == 2 or die "eqcheck: no port scan_out to take off the netlist\n"

.PHONY: equiv-place-tile

$(BUILD)/mcs_tile/place/mcs_tile.v: $(BUILD)/mcs_tile/place/mcs_tile.odb
	@[ -s $@ ] && [ $@ -nt $< ] || { echo "eqcheck: the place stage wrote no netlist newer than $<"; exit 1; }

equiv-place-tile: $(PLACE_NETLIST) | $(SS_LIBS)
	@echo "eqcheck: placed mcs_tile ($(PLACE_NETLIST)) against the RTL"
	@rm -rf $(PLACE_EQ)
	@mkdir -p $(PLACE_EQ)/in
	@cp -r $(TILE_SYNTH)/stages $(PLACE_EQ)/in/stages
	@perl -0777 -pe '$(SCAN_OUT_TO_WIRE)' $(PLACE_NETLIST) > $(PLACE_EQ)/in/mcs_tile.v
	$(GATESYN) ref --top mcs_tile $(addprefix --lib ,$(SS_LIBS)) --threads 4 --remove-port scan_out \
	  --findings $(PLACE_EQ)/in/findings.txt -o $(PLACE_EQ)/in/ref.v \
	  $(filter %_pkg.sv,$(TILE_RTL)) $(filter-out %_pkg.sv,$(TILE_RTL))
	@sed "s|@LIBERTY@|$(shell for lib in $(SS_LIBS); do printf "'%s', " $$(realpath $$lib); done)|; s|, \]|]|" \
	  tools/eqcheck_place_tile.yaml > $(PLACE_EQ)/job.yaml
	@set -o pipefail; cd $$(realpath $(PLACE_EQ)) && $(EQCHECK) --config job.yaml 2>&1 | tee run.log

# Prove each level's final netlist, with scan, clock tree and repair buffers, equal to the RTL.
# The top's scan outputs leave both sides as the tile's do, and the tiles are compared at their pins.
# FINAL_TOP_NETLIST can name another netlist, such as a damaged copy for a fault run.
FINAL_TOP_NETLIST ?= $(BUILD)/mcs_top/final/mcs_top.v
FINAL_TOP_EQ ?= $(BUILD)/mcs_top/eqcheck_final
FINAL_TOP_SYNTH ?= $(TOP_SYNTH)
FINAL_TOP_RTL = $(sort $(wildcard $(FINAL_TOP_SYNTH)/rtl/*.sv))

.PHONY: equiv-final equiv-final-tile equiv-final-top
equiv-final: equiv-final-tile equiv-final-top

equiv-final-tile: $(BUILD)/mcs_tile/final/mcs_tile.v
	@$(MAKE) --no-print-directory equiv-place-tile PLACE_NETLIST=$(BUILD)/mcs_tile/final/mcs_tile.v \
	  PLACE_EQ=$(BUILD)/mcs_tile/eqcheck_final

equiv-final-top: $(FINAL_TOP_NETLIST) $(FINAL_TOP_SYNTH)/mcs_top.v | $(SS_LIBS)
	@echo "eqcheck: final mcs_top ($(FINAL_TOP_NETLIST)) against the RTL"
	@rm -rf $(FINAL_TOP_EQ)
	@mkdir -p $(FINAL_TOP_EQ)/in
	@perl -0777 -pe '$(SCAN_OUT_TO_WIRE)' $(FINAL_TOP_NETLIST) > $(FINAL_TOP_EQ)/in/mcs_top.v
	$(GATESYN) ref --top mcs_top --blackbox mcs_tile $(addprefix --lib ,$(SS_LIBS)) --threads 4 \
	  --remove-port scan_out --findings $(FINAL_TOP_EQ)/in/findings.txt -o $(FINAL_TOP_EQ)/in/ref.v \
	  $(filter %_pkg.sv,$(FINAL_TOP_RTL)) $(filter-out %_pkg.sv,$(FINAL_TOP_RTL))
	@sed "s|@LIBERTY@|$(shell for lib in $(SS_LIBS); do printf "'%s', " $$(realpath $$lib); done)|; s|, \]|]|" \
	  tools/eqcheck_final_top.yaml > $(FINAL_TOP_EQ)/job.yaml
	@set -o pipefail; cd $$(realpath $(FINAL_TOP_EQ)) && $(EQCHECK) --config job.yaml 2>&1 | tee run.log

# Equivalence of the top: one NAND2 of the synthesized top made an AND2 must fail the proof
.PHONY: fault-equiv-top
TOP_EQ_FAULT_DIR ?= $(BUILD)/checks/faults
fault-equiv-top: $(BUILD)/mcs_top/synth/mcs_top.v
	@mkdir -p $(TOP_EQ_FAULT_DIR)
	python3 tests/faults/swap_gate_in_netlist.py $< $(TOP_EQ_FAULT_DIR)/mcs_top_swapped_gate.v
	$(call expect_failure,equiv_top,$(MAKE) --no-print-directory equiv-top \
	  TOP_EQ_NETLIST=$(TOP_EQ_FAULT_DIR)/mcs_top_swapped_gate.v TOP_EQ=$(TOP_EQ_FAULT_DIR)/equiv_top)
	@grep -q "NOT-EQUIVALENT" $(CHECK_FAULT_DIR)/equiv_top.log \
	  || { echo "the proof failed on its bad input without finding the difference"; exit 1; }

# The same for the final top's proof, on a copy of the final netlist
.PHONY: fault-equiv-final-top
FINAL_TOP_GOOD ?= $(BUILD)/mcs_top/final/mcs_top.v
fault-equiv-final-top: $(FINAL_TOP_GOOD)
	@mkdir -p $(TOP_EQ_FAULT_DIR)
	python3 tests/faults/swap_gate_in_netlist.py $< $(TOP_EQ_FAULT_DIR)/mcs_top_final_swapped_gate.v
	$(call expect_failure,equiv_final_top,$(MAKE) --no-print-directory equiv-final-top \
	  FINAL_TOP_NETLIST=$(TOP_EQ_FAULT_DIR)/mcs_top_final_swapped_gate.v FINAL_TOP_EQ=$(TOP_EQ_FAULT_DIR)/equiv_final_top)
	@grep -q "NOT-EQUIVALENT" $(CHECK_FAULT_DIR)/equiv_final_top.log \
	  || { echo "the proof failed on its bad input without finding the difference"; exit 1; }

# The same for the tile's proof, on a copy of the final tile netlist
.PHONY: fault-equiv-final-tile
fault-equiv-final-tile: $(BUILD)/mcs_tile/final/mcs_tile.v
	@mkdir -p $(TOP_EQ_FAULT_DIR)
	python3 tests/faults/swap_gate_in_netlist.py $< $(TOP_EQ_FAULT_DIR)/mcs_tile_final_swapped_gate.v
	$(call expect_failure,equiv_final_tile,$(MAKE) --no-print-directory equiv-place-tile \
	  PLACE_NETLIST=$(TOP_EQ_FAULT_DIR)/mcs_tile_final_swapped_gate.v PLACE_EQ=$(TOP_EQ_FAULT_DIR)/equiv_final_tile)
	@grep -q "NOT-EQUIVALENT" $(CHECK_FAULT_DIR)/equiv_final_tile.log \
	  || { echo "the proof failed on its bad input without finding the difference"; exit 1; }
