# ECO 2 of the top: synthesis of the patched RTL with gatesyn, the metal-only stage with laypnr

ECO2_SYNTH := $(ECO2_TOP)/synth
ECO2_OUT := $(addprefix $(ECO2_FINAL)/mcs_top,.odb .def .v)

.PHONY: synth-eco2 eco2-top eco2-again eco2-clock-skew

# Synthesize the patched top as the top is, with the tile's view. The view is read by
# content and is no prerequisite, so that this rule never starts a stage of the tile.
$(ECO2_SYNTH)/inputs.sha256: $(ECO2)/applied tools/synth.tcl $(wildcard constraints/*.sdc) FORCE
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; sha256sum $(filter-out FORCE,$^) $(ECO2_RTL) $(TILE_VIEW); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs of $(@D) changed"; fi

$(ECO2_SYNTH)/mcs_top.v: $(ECO2_SYNTH)/inputs.sha256 | $(SS_LIBS)
	@echo "gatesyn: patched mcs_top into $(ECO2_SYNTH)"
	@rm -rf $(ECO2_SYNTH)/rtl && mkdir -p $(ECO2_SYNTH)/rtl && cp $(ECO2_RTL) $(ECO2_SYNTH)/rtl/
	@set -o pipefail; taskset -c $(TOP_PNR_CPUS) $(GATESYN) tools/synth.tcl mcs_top $(ECO2_SYNTH) $(SS_LIB_DIR) \
	  $(ECO2_SYNTH)/rtl $(TILE_VIEW) 2>&1 | tee $(ECO2_SYNTH)/synth.log

synth-eco2: $(ECO2_SYNTH)/mcs_top.v

# The change on a copy of the routed top, on pinned cores; the stage itself checks the
# database against the release's DEF digest before it changes anything
define eco2_stage
	@echo "laypnr: metal-only change of mcs_top into $(1)"
	@mkdir -p $(1)
	@IN_DB=$(ECO2_BASE)/mcs_top.odb CHANGES=$(ECO2_CHANGES) OUT_DIR=$(1) THREADS=$(TOP_PNR_THREADS) \
	  BASE_DEF_SHA256=$$(awk '$$2 == "mcs_top/mcs_top.def" { print $$1 }' $(ECO2_BASE_DIGESTS)) \
	  ROUTING_LAYERS=M2-M7 CLOCK_LAYERS=M5-M7 \
	  /usr/bin/time -f "metal_only: %e s wall, %M KB peak" -o $(1)/metal_only.time \
	  taskset -c $(TOP_PNR_CPUS) $(TOP_PNR) -threads $(TOP_PNR_THREADS) -exit flow/eco/metal_only.tcl \
	  > $(1)/metal_only.log 2>&1 || { tail -20 $(1)/metal_only.log; exit 1; }
	@cat $(1)/metal_only.time
endef

$(ECO2_FINAL)/inputs.sha256: $(ECO2_BASE)/mcs_top.sha256 $(ECO2_CHANGES) $(ECO2_BASE_DIGESTS) flow/eco/metal_only.tcl FORCE
	$(top_digest)

$(ECO2_OUT) &: $(ECO2_FINAL)/inputs.sha256
	$(call eco2_stage,$(ECO2_FINAL))

eco2-top: $(ECO2_OUT)

# The stage again in a folder of its own; its DEF must equal the first run's
eco2-again: $(ECO2_OUT)
	@rm -rf $(ECO2_TOP)/again
	$(call eco2_stage,$(ECO2_TOP)/again)
	@cmp $(ECO2_TOP)/again/mcs_top.def $(ECO2_FINAL)/mcs_top.def \
	  && echo "eco2: a second run gives the same DEF ($$(sha256sum $(ECO2_FINAL)/mcs_top.def | cut -c1-16)...)" \
	  || { echo "eco2: a second run gives another DEF"; exit 1; }

# Clock skew and slew of the changed top on extracted wires, as the routed top's
ECO2_SKEW_REPORTS := $(foreach corner,SS FF,$(ECO2_FINAL)/clock_skew_$(corner).rpt)
eco2-clock-skew: $(ECO2_SKEW_REPORTS)

$(ECO2_FINAL)/clock_skew_%.rpt: $(ECO2_FINAL)/mcs_top.odb $(TOP_TILE_VIEWS)/mcs_tile_%.lib $(TOP_FUNC_SDC) \
    $(addprefix $(TOP_FLOW)/,clock_skew.tcl clock_trunk.tcl common.tcl) $(TOP_ESTIMATE_HOOK)
	@echo "laypnr: clock skew of the ECO 2 mcs_top, corner $*"
	@PLATFORM_DIR=$(ASAP7_DIR) STAGE_DIR=$(ECO2_FINAL) THREADS=$(TOP_PNR_THREADS) TILE_VIEWS=$(TOP_TILE_VIEWS) $(TOP_HOOKS) \
	  IN_DB=$< CORNER=$* FUNC_SDC=$(TOP_FUNC_SDC) PARASITICS=extract \
	  taskset -c $(TOP_PNR_CPUS) $(TOP_PNR) -threads $(TOP_PNR_THREADS) -exit $(TOP_FLOW)/clock_skew.tcl \
	  > $(ECO2_FINAL)/clock_skew_$*.log 2>&1 || { rm -f $@; tail -30 $(ECO2_FINAL)/clock_skew_$*.log; exit 1; }
	@tail -1 $@

.PHONY: fault-eco2-reset

# The reset simulation on the patched RTL with the response registers' reset taken out: a
# transfer offered through the reset then starts a response
fault-eco2-reset: $(ECO2)/applied $(CELL_MODELS)
	python3 tests/faults/drop_register_reset.py $(ECO2)/rtl $(FAULT_DIR)/rtl_error mcs_ahb_regs "if (!rst_n) begin" 5
	$(call netlist_sim_run,$@,RESET,fail,$(POPPY) sim $(CELL_MODELS) $(FAULT_DIR)/rtl_error/mcs_pkg.sv \
	  $(filter-out %/mcs_pkg.sv,$(addprefix $(FAULT_DIR)/rtl_error/,$(notdir $(ECO2_RTL)))) \
	  $(RESET_BENCH) --top mcs_reset_tb $(POPPY_NETLIST_FLAGS) +error_response=1)
