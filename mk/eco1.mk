# ECO 1: patched copies of the RTL and testbench, and the cones to carry

ECO1 := $(BUILD)/eco1
ECO1_RTL_PATCH := eco/rtl.patch
ECO1_TB_PATCH := $(wildcard eco/tb.patch)
ECO1_PATCHES := $(ECO1_RTL_PATCH) $(ECO1_TB_PATCH)
ECO1_RTL = $(sort $(wildcard $(ECO1)/rtl/*.sv))
ECO1_TOP := $(BUILD)/mcs_top_eco1

.PHONY: eco1-sources eco1-carry

# Apply the patches to fresh copies of rtl/ and tb/; the copies are rebuilt whenever
# the patches, the RTL or the testbench change
$(ECO1)/sources.sha256: $(ECO1_PATCHES) $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/*.sv tb/models/*.sv)) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1: inputs of the patched copies changed"; fi

$(ECO1)/applied: $(ECO1)/sources.sha256
	@echo "eco1: applying $(ECO1_PATCHES) to copies of rtl/ and tb/"
	@rm -rf $(ECO1)/rtl $(ECO1)/tb
	@cp -r rtl tb $(ECO1)/
	@rm -f $(ECO1)/tb/pending
	@for p in $(ECO1_PATCHES); do patch -s -d $(ECO1) -p1 --no-backup-if-mismatch < $$p || exit 1; done
	@touch $@

eco1-sources: $(ECO1)/applied

# Cones of the changed registers and outputs, from the patched netlist, for the routed 1.1 top
ECO1_REGISTERS := u_select.xbar_sel*
ECO1_OUTPUTS := HRDATA*

$(ECO1_TOP)/carry/patch.tcl: $(ECO1_TOP)/synth/mcs_top.v $(BUILD)/mcs_top/final/mcs_top.v \
    $(BUILD)/mcs_tile/final/mcs_tile.v flow/eco1/carry_cones.py
	@mkdir -p $(@D)
	python3 flow/eco1/carry_cones.py --new $< --old $(BUILD)/mcs_top/final/mcs_top.v \
	  --tile $(BUILD)/mcs_tile/final/mcs_tile.v --registers '$(ECO1_REGISTERS)' --outputs '$(ECO1_OUTPUTS)' \
	  --out $@.part
	@mv $@.part $@

eco1-carry: $(ECO1_TOP)/carry/patch.tcl

# The frozen layout's exceptions that the ECO stage writes must equal the committed copy,
# which the sign-off configuration includes so that it reads without a build
.PHONY: check-eco1-frozen update-eco1-frozen
check-eco1-frozen: $(ECO1_TOP)/eco/mcs_top.odb
	@diff -u signoff/mcs_top_eco1.frozen.toml $(ECO1_TOP)/eco/frozen_except.toml \
	  && echo "eco1: frozen exceptions equal the committed copy" \
	  || { echo "eco1: the committed exceptions differ from the stage's; make update-eco1-frozen"; exit 1; }

update-eco1-frozen: $(ECO1_TOP)/eco/mcs_top.odb
	cp $(ECO1_TOP)/eco/frozen_except.toml signoff/mcs_top_eco1.frozen.toml

# The project's own checks on the ECO'd top, run by the checks' own rules on its folders
# The tile is release 1.1's, so its own timing is read from release 1.1's checks
ECO1_CHECK_VARS = TOP_DIR=$(ECO1_TOP) TOP_SIGNOFF_DIR=$(BUILD)/signoff/mcs_top_eco1 CHECKS_DIR=$(BUILD)/checks_eco1 \
  TILE_TIMING_DIR=$(BUILD)/checks/tile \
  FINAL_TOP_NETLIST=$(ECO1_TOP)/final/mcs_top.v FINAL_TOP_GOOD=$(ECO1_TOP)/final/mcs_top.v \
  FINAL_TOP_EQ=$(ECO1_TOP)/equiv_final FINAL_TOP_SYNTH=$(ECO1_TOP)/synth TOP_EQ_FAULT_DIR=$(BUILD)/checks_eco1/faults \
  TOP_FINAL_NETLIST=$(ECO1_TOP)/final/mcs_top.v NETLIST_SIM=$(BUILD)/netlist_sim_eco1 \
  NETLIST_SIM_RTL="$(filter %/mcs_pkg.sv,$(ECO1_RTL)) $(filter-out %/mcs_pkg.sv,$(ECO1_RTL))"
ECO1_CHECKS := check-eco1-frozen flat-timing worst-paths slvt-share check-channels ir-sum equiv-final-top netlist-sim \
  fault-flat-timing fault-equiv-final-top fault-scan-top fault-reset-rtl fault-clamp-bypass fault-clamp-invert fault-clamp-structure

.PHONY: eco1-checks
eco1-checks: $(ECO1)/applied
	@failed=""; \
	chains="$$(awk '{ sub(/.*\[/, "", $$1); sub(/\]/, "", $$1); printf "+chain_length_%s=%s ", $$1, $$3 }' $(ECO1_TOP)/eco/scan_chains.txt)"; \
	echo "eco1: scan chains of the top $$chains"; \
	for part in $(ECO1_CHECKS); do \
	  echo "== make $$part (ECO 1)"; \
	  $(MAKE) --no-print-directory $$part $(ECO1_CHECK_VARS) SCAN_PLUSARGS="$$chains" || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-checks: FAIL:$$failed"; exit 1; fi; \
	echo "eco1-checks: every own check of the ECO'd top passes"

# Hand-off views of the ECO'd top in a folder of their own, and its abstract's pins
# held to release 1.1's
ECO1_HANDOFF := $(BUILD)/handoff_eco1
ECO1_HANDOFF_VARS = HANDOFF_DIR=$(ECO1_HANDOFF) HANDOFF_WORK=$(BUILD)/handoff-work_eco1 \
  HANDOFF_TOP_FINAL=$(ECO1_TOP)/final HANDOFF_IR_TOP=$(BUILD)/signoff/mcs_top_eco1

.PHONY: handoff-eco1 check-eco1-lef fault-eco1-lef
handoff-eco1:
	@$(MAKE) --no-print-directory handoff-all $(ECO1_HANDOFF_VARS)
	@$(MAKE) --no-print-directory check-eco1-lef

check-eco1-lef:
	python3 flow/eco1/compare_lef_pins.py $(BUILD)/handoff/mcs_top/mcs_top.lef $(ECO1_HANDOFF)/mcs_top/mcs_top.lef

# The pin comparison on a copy of the ECO'd abstract with one pin moved
fault-eco1-lef:
	@mkdir -p $(BUILD)/checks_eco1/faults
	python3 tests/faults/move_lef_pin.py $(ECO1_HANDOFF)/mcs_top/mcs_top.lef $(BUILD)/checks_eco1/faults/mcs_top_moved.lef 'HWDATA[5]'
	$(call expect_failure,eco1_lef,python3 flow/eco1/compare_lef_pins.py $(BUILD)/handoff/mcs_top/mcs_top.lef \
	  $(BUILD)/checks_eco1/faults/mcs_top_moved.lef)
