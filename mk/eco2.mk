# ECO 2: the ERROR response as a metal-only change on the release 2.1 top

ECO2 := $(BUILD)/eco2
ECO2_TOP := $(BUILD)/mcs_top_eco2
ECO2_RTL_PATCH := eco/rtl.patch
ECO2_TB_PATCH := eco/tb.patch
ECO2_GATING_PATCH := eco/gating_error_response.patch
ECO2_PATCHES := $(ECO2_RTL_PATCH) $(ECO2_TB_PATCH) $(ECO2_GATING_PATCH)
ECO2_RTL = $(sort $(wildcard $(ECO2)/rtl/*.sv))
ECO2_CHANGES := eco/error_response.tcl
ECO2_BASE_DIGESTS := eco/release_2.1.sha256
ECO2_ROUTED := $(BUILD)/mcs_top/final
ECO2_BASE := $(ECO2_TOP)/base
ECO2_FINAL := $(ECO2_TOP)/final

.PHONY: eco2-sources eco2-base eco2-gds check-eco2-base fault-eco2-base

# Apply the patches to fresh copies of rtl/, tb/ and the clock gating testbench; the copies
# are rebuilt whenever the patches or their sources change
$(ECO2)/sources.sha256: $(ECO2_PATCHES) $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/*.sv tb/models/*.sv)) \
    $(sort $(wildcard tests/gating/*.sv)) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco2: inputs of the patched copies changed"; fi

$(ECO2)/applied: $(ECO2)/sources.sha256
	@echo "eco2: applying $(ECO2_PATCHES) to copies of rtl/, tb/ and tests/gating/"
	@rm -rf $(ECO2)/rtl $(ECO2)/tb $(ECO2)/tests
	@cp -r rtl tb $(ECO2)/
	@mkdir -p $(ECO2)/tests && cp -r tests/gating $(ECO2)/tests/
	@rm -f $(ECO2)/tb/pending
	@for p in $(ECO2_PATCHES); do patch -s -d $(ECO2) -p1 --no-backup-if-mismatch < $$p || exit 1; done
	@touch $@

eco2-sources: $(ECO2)/applied

# Take the routed top as the base only if its DEF and GDS equal release 2.1's hand-off by
# digest. The copy is taken by content, never by a rule of the layout, so that this target
# never starts a stage of the top.
define eco2_base_check
	@for view in def gds; do \
	  want=$$(awk -v v=mcs_top/mcs_top.$$view '$$2 == v { print $$1 }' $(ECO2_BASE_DIGESTS)); \
	  have=$$(sha256sum $(1)/mcs_top.$$view | cut -d' ' -f1); \
	  if [ -z "$$want" ]; then echo "eco2: no digest of mcs_top.$$view in $(ECO2_BASE_DIGESTS)"; exit 1; fi; \
	  if [ "$$want" != "$$have" ]; then \
	    echo "eco2: $(1)/mcs_top.$$view ($${have:0:16}...) is not release 2.1's ($${want:0:16}...); stopping"; exit 1; fi; \
	  echo "eco2: $(1)/mcs_top.$$view equals release 2.1's hand-off ($${want:0:16}...)"; \
	done
endef

$(ECO2_BASE)/mcs_top.sha256: $(ECO2_BASE_DIGESTS) FORCE
	@for suffix in odb def gds; do \
	  [ -s $(ECO2_ROUTED)/mcs_top.$$suffix ] || { echo "eco2: no $(ECO2_ROUTED)/mcs_top.$$suffix; make final-top first"; exit 1; }; \
	done
	$(call eco2_base_check,$(ECO2_ROUTED))
	@mkdir -p $(@D)
	@sha256sum $(addprefix $(ECO2_ROUTED)/mcs_top.,odb def gds) > $@.new
	@if cmp -s $@.new $@ && [ -s $(@D)/mcs_top.odb ]; then rm $@.new; else \
	  echo "eco2: copying the routed top from $(ECO2_ROUTED)"; \
	  cp $(addprefix $(ECO2_ROUTED)/mcs_top.,odb def gds) $(@D)/ && mv $@.new $@; fi

eco2-base: $(ECO2_BASE)/mcs_top.sha256

ECO2_CHECK_DIR ?= $(ECO2_BASE)
check-eco2-base:
	$(call eco2_base_check,$(ECO2_CHECK_DIR))

# The base check on a copy of the base whose DEF differs in one character
fault-eco2-base: $(ECO2_BASE)/mcs_top.sha256
	@mkdir -p $(CHECK_FAULT_DIR)/eco2_base
	@sed '0,/^DESIGN mcs_top/s//DESIGN mcs_top /' $(ECO2_BASE)/mcs_top.def > $(CHECK_FAULT_DIR)/eco2_base/mcs_top.def
	@cp $(ECO2_BASE)/mcs_top.gds $(CHECK_FAULT_DIR)/eco2_base/
	$(call expect_failure,eco2_base,$(MAKE) --no-print-directory check-eco2-base ECO2_CHECK_DIR=$(CHECK_FAULT_DIR)/eco2_base)
	@grep -q "mcs_top.def .* is not release 2.1's" $(CHECK_FAULT_DIR)/eco2_base.log \
	  || { echo "the base check failed on its bad input without finding the difference"; exit 1; }

# Merge the cells' and the tile's GDS into the changed top, as for the routed top. The
# tile's GDS is no prerequisite, so that this rule never starts a stage of the tile.
eco2-gds: $(ECO2_FINAL)/mcs_top.gds

$(ECO2_FINAL)/mcs_top.gds: $(ECO2_FINAL)/mcs_top.def $(TOP_CELL_GDS) $(TOP_FLOW)/merge_gds.py
	@[ -s $(TOP_TILE_GDS) ] || { echo "eco2: no $(TOP_TILE_GDS)"; exit 1; }
	@echo "klayout: GDS of the ECO 2 mcs_top"
	@klayout -zz -r $(TOP_FLOW)/merge_gds.py -rd def_file=$< -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd lef_files_text="$(TOP_LEFS)" -rd cell_gds="$(TOP_CELL_GDS)" -rd block_gds="mcs_tile=$(TOP_TILE_GDS)" \
	  -rd top=mcs_top -rd out_file=$(@:.gds=.part.gds) > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@mv $(@:.gds=.part.gds) $@

# The project's own checks on the ECO'd top, run by the checks' own rules on its folders.
# The tile is release 2.1's, so its own timing is read from the 2.1 checks.
ECO2_SIGNOFF := $(BUILD)/signoff/mcs_top_eco2
ECO2_CHECKS_DIR := $(BUILD)/checks_eco2
ECO2_NETLIST_SIM := $(BUILD)/netlist_sim_eco2
ECO2_CHECK_VARS = TOP_DIR=$(ECO2_TOP) TOP_SIGNOFF_DIR=$(ECO2_SIGNOFF) TOP_900_SIGNOFF_DIR=$(ECO2_SIGNOFF)_900 \
  CHECKS_DIR=$(ECO2_CHECKS_DIR) TILE_TIMING_DIR=$(BUILD)/checks/tile \
  FINAL_TOP_NETLIST=$(ECO2_FINAL)/mcs_top.v FINAL_TOP_GOOD=$(ECO2_FINAL)/mcs_top.v \
  FINAL_TOP_EQ=$(ECO2_TOP)/equiv_final FINAL_TOP_SYNTH=$(ECO2_SYNTH) TOP_EQ_FAULT_DIR=$(ECO2_CHECKS_DIR)/faults \
  TOP_FINAL_NETLIST=$(ECO2_FINAL)/mcs_top.v NETLIST_SIM=$(ECO2_NETLIST_SIM) RESET_PLUSARGS=+error_response=1 \
  FLAT_THROUGH_FILE=$(ECO2_FINAL)/touched_nets.txt \
  NETLIST_SIM_RTL="$(filter %/mcs_pkg.sv,$(ECO2_RTL)) $(filter-out %/mcs_pkg.sv,$(ECO2_RTL))"
ECO2_CHECKS := check-eco2-base fault-eco2-base eco2-again check-eco2-chains fault-eco2-chains eco2-rerouted eco2-clock-skew flat-timing worst-paths slvt-share \
  check-channels ir-sum equiv-final-top netlist-sim fault-flat-timing fault-equiv-final-top fault-scan-top \
  fault-reset-rtl fault-eco2-reset fault-clamp-bypass fault-clamp-invert fault-clamp-structure

.PHONY: eco2-checks eco2-rerouted eco2-error-mutants

# The ERROR logic's own mutants, each of which the patched testbench must fail
eco2-error-mutants: $(ECO2)/applied
	python3 tests/eco2/error_mutants.py --rtl $(ECO2)/rtl --tb $(ECO2)/tb --work $(ECO2)/mutants --threads 4 --parallel 2

# Nets whose wires differ from the base: the touched and new ones, and those that the router
# rerouted beside them
eco2-rerouted: $(ECO2_OUT)
	@mkdir -p $(ECO2_CHECKS_DIR)
	python3 flow/eco/rerouted_nets.py $(ECO2_BASE)/mcs_top.def $(ECO2_FINAL)/mcs_top.def \
	  --touched $(ECO2_FINAL)/touched_all_nets.txt --out $(ECO2_CHECKS_DIR)/rerouted_nets.tsv

# The top chains' lengths after the stitching, as the specification gives them. The scan shift
# simulation expects these, and the stage's own trace of the chains must agree.
ECO2_CHAIN_LENGTHS := 32:332 33:334 34:332 35:332
eco2_chain_lengths = $(foreach chain,$(ECO2_CHAIN_LENGTHS),+chain_length_$(subst :,=,$(chain)))
ECO2_CHAIN_TRACE ?= $(ECO2_FINAL)/scan_chains.txt

.PHONY: check-eco2-chains fault-eco2-chains
check-eco2-chains:
	@traced=$$(awk '{ port = $$1; gsub(/[^0-9]/, "", port); printf "%s:%s ", port, $$4 }' $(ECO2_CHAIN_TRACE)); \
	if [ "$$traced" != "$(ECO2_CHAIN_LENGTHS) " ]; then \
	  echo "eco2: traced chains $$traced differ from the specification's $(ECO2_CHAIN_LENGTHS)"; exit 1; fi; \
	echo "eco2: traced chains equal the specification's ($(ECO2_CHAIN_LENGTHS))"

# The comparison on a trace of the chains without the stitching
fault-eco2-chains:
	@mkdir -p $(CHECK_FAULT_DIR)
	@sed 's/^\(scan_out\[33\] from scan_in\[33\]\) 334 flip-flops 334/\1 332 flip-flops 332/' $(ECO2_FINAL)/scan_chains.txt \
	  > $(CHECK_FAULT_DIR)/eco2_scan_chains.txt
	$(call expect_failure,eco2_chains,$(MAKE) --no-print-directory check-eco2-chains ECO2_CHAIN_TRACE=$(CHECK_FAULT_DIR)/eco2_scan_chains.txt)

eco2-checks: $(ECO2)/applied $(ECO2_OUT)
	@failed=""; \
	echo "eco2: scan chains of the top $(eco2_chain_lengths)"; \
	for part in $(ECO2_CHECKS); do \
	  echo "== make $$part (ECO 2)"; \
	  $(MAKE) --no-print-directory $$part $(ECO2_CHECK_VARS) SCAN_PLUSARGS="$(eco2_chain_lengths)" || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco2-checks: FAIL:$$failed"; exit 1; fi; \
	echo "eco2-checks: every own check of the ECO'd top passes"

# Hand-off views of the ECO'd top in folders of their own, with its scan chains, and its
# abstract's pins held to release 2.1's
ECO2_HANDOFF := $(BUILD)/handoff_eco2
ECO2_HANDOFF_VARS = HANDOFF_DIR=$(ECO2_HANDOFF) HANDOFF_WORK=$(BUILD)/handoff-work_eco2 \
  HANDOFF_TOP_FINAL=$(ECO2_FINAL) HANDOFF_IR_TOP=$(ECO2_SIGNOFF)_900 HANDOFF_SCAN_CHAINS=$(ECO2_FINAL)/scan_chains.txt

# The top chains that the stage traced, as a view of their own beside the others
ifneq ($(HANDOFF_SCAN_CHAINS),)
$(eval $(call handoff_copy,mcs_top/scan_chains,$(HANDOFF_SCAN_CHAINS),$(HANDOFF_DIR)/mcs_top/mcs_top_scan_chains.txt))
endif

.PHONY: handoff-eco2 check-eco2-abstract fault-eco2-abstract
handoff-eco2: $(ECO2_OUT)
	@$(MAKE) --no-print-directory $(ECO2_HANDOFF)/mcs_top/mcs_top_scan_chains.txt $(ECO2_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-all $(ECO2_HANDOFF_VARS)
	@$(MAKE) --no-print-directory check-eco2-abstract

check-eco2-abstract:
	python3 flow/handoff/compare_lef_pins.py $(ABSTRACT_REFERENCE)/mcs_top_1.2_pins.tsv $(ECO2_HANDOFF)/mcs_top/mcs_top.lef
	cmp $(BUILD)/handoff/mcs_top/mcs_top.lef $(ECO2_HANDOFF)/mcs_top/mcs_top.lef \
	  && echo "eco2: the abstract equals release 2.1's"

fault-eco2-abstract:
	@mkdir -p $(ECO2_CHECKS_DIR)/faults
	python3 tests/faults/move_lef_pin.py $(ECO2_HANDOFF)/mcs_top/mcs_top.lef $(ECO2_CHECKS_DIR)/faults/mcs_top_moved.lef 'HRESP'
	$(call expect_failure,eco2_abstract,python3 flow/handoff/compare_lef_pins.py $(ABSTRACT_REFERENCE)/mcs_top_1.2_pins.tsv \
	  $(ECO2_CHECKS_DIR)/faults/mcs_top_moved.lef)
