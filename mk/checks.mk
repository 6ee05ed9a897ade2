# Checks of targets that sign-off does not measure

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= $(BUILD)/checks
CHECKS_THREADS ?= 4
CHECK_MODES := func func_sw_off shift func_900 func_sw_off_900
CHECK_CORNERS := SS FF
# The specification's bars in ps: hold at least +5 in every mode, setup at least +25 at 800 MHz
FLAT_HOLD_BAR := 5
flat_setup_bar = $(if $(filter func func_sw_off,$(1)),25,0)
FLAT_DIR ?= $(CHECKS_DIR)/flat
# The top's layout and sign-off folders; the ECO's checks name its own
TOP_DIR ?= $(BUILD)/mcs_top
TOP_SIGNOFF_DIR ?= $(BUILD)/signoff/mcs_top
# The tile's layout folder for the timing sessions; a trial of a changed tile names its own
TILE_LAYOUT_DIR ?= $(BUILD)/mcs_tile

.PHONY: checks flat-timing slvt-share check-channels ir-sum

checks: flat-timing tile-timing worst-paths slvt-share check-channels ir-sum spare-power

# Flat timing of both levels, one session for each mode and corner; two at a time with make -j2 -k.
# FLAT_SDC replaces the mode's constraints and FLAT_DIR the reports' folder, for a run on a fault.
define flat_session
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2): $(TOP_DIR)/final/mcs_top.v $(TILE_LAYOUT_DIR)/final/mcs_tile.v \
    $(CHECKS_DIR)/spef/mcs_top.spef $(CHECKS_DIR)/spef/mcs_tile.spef constraints/mcs_top_$(1).sdc
	@mkdir -p $(FLAT_DIR)
	@MODE=$(1) CORNER=$(2) OUT_DIR=$(FLAT_DIR)/$(1)_$(2) FLOW_HOME=$(FLOW_HOME) \
	  SETUP_BAR=$(call flat_setup_bar,$(1)) HOLD_BAR=$(FLAT_HOLD_BAR) \
	  TOP_NETLIST=$(TOP_DIR)/final/mcs_top.v TILE_NETLIST=$(TILE_LAYOUT_DIR)/final/mcs_tile.v \
	  TOP_SPEF=$(CHECKS_DIR)/spef/mcs_top.spef TILE_SPEF=$(CHECKS_DIR)/spef/mcs_tile.spef \
	  SDC=$(or $(FLAT_SDC),constraints/mcs_top_$(1).sdc) \
	  sta -no_splash -threads $(CHECKS_THREADS) -exit flow/checks/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1; \
	  status=$$$$?; grep '^flat timing:' $(FLAT_DIR)/$(1)_$(2).log | tail -3; exit $$$$status
flat-timing: flat-timing-$(1)-$(2)
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# The tile timed alone in its own modes, for its worst paths beside the flat ones.
# TILE_SDC_OVERRIDE replaces the mode's constraints and TILE_TIMING_DIR the reports' folder, for a run on a fault.
TILE_CHECK_MODES := func shift func_900
TILE_TIMING_DIR ?= $(CHECKS_DIR)/tile
define tile_session
.PHONY: tile-timing-$(1)-$(2)
tile-timing-$(1)-$(2): $(TILE_LAYOUT_DIR)/final/mcs_tile.v $(CHECKS_DIR)/spef/mcs_tile.spef constraints/mcs_tile_$(1).sdc
	@mkdir -p $(TILE_TIMING_DIR)
	@LEVEL=mcs_tile MODE=$(1) CORNER=$(2) OUT_DIR=$(TILE_TIMING_DIR)/$(1)_$(2) FLOW_HOME=$(FLOW_HOME) \
	  SETUP_BAR=$(call flat_setup_bar,$(1)) HOLD_BAR=$(FLAT_HOLD_BAR) \
	  TILE_NETLIST=$(TILE_LAYOUT_DIR)/final/mcs_tile.v TILE_SPEF=$(CHECKS_DIR)/spef/mcs_tile.spef \
	  SDC=$(or $(TILE_SDC_OVERRIDE),constraints/mcs_tile_$(1).sdc) \
	  sta -no_splash -threads $(CHECKS_THREADS) -exit flow/checks/flat_timing.tcl > $(TILE_TIMING_DIR)/$(1)_$(2).log 2>&1; \
	  status=$$$$?; grep '^flat timing:' $(TILE_TIMING_DIR)/$(1)_$(2).log | tail -3; exit $$$$status
tile-timing: tile-timing-$(1)-$(2)
endef
$(foreach mode,$(TILE_CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call tile_session,$(mode),$(corner)))))

# The three worst paths of every session, flat and tile, in one table
.PHONY: tile-timing worst-paths
worst-paths:
	set -o pipefail; python3 flow/checks/worst_paths.py $(FLAT_DIR) $(TILE_TIMING_DIR) | tee $(CHECKS_DIR)/worst_paths.txt

# Power of the spare cells of each level at TT, at both grades, beside sign-off's power of the level
.PHONY: spare-power
define spare_power_session
.PHONY: spare-power-$(1)-$(2)
spare-power-$(1)-$(2): $(CHECKS_DIR)/spef/$(1).spef
	@LEVEL=$(1) CORNER=TT PERIOD=$(2) OUT_DIR=$(CHECKS_DIR)/spares/$(1)_$(2) FLOW_HOME=$(FLOW_HOME) \
	  NETLIST=$(if $(filter mcs_top,$(1)),$(TOP_DIR),$(BUILD)/mcs_tile)/final/$(1).v SPEF=$$< \
	  TILE_LIB=$(BUILD)/mcs_tile/views/mcs_tile_TT.lib \
	  sta -no_splash -threads $(CHECKS_THREADS) -exit flow/checks/spare_power.tcl 2>&1 | grep '^spare power:' \
	  | tee $(CHECKS_DIR)/spares_$(1)_$(2).txt; grep -q '^spare power: clocked' $(CHECKS_DIR)/spares_$(1)_$(2).txt \
	  && ! grep -q FAIL $(CHECKS_DIR)/spares_$(1)_$(2).txt
spare-power: spare-power-$(1)-$(2)
endef
$(foreach level,mcs_tile mcs_top,$(foreach period,1111 1250,$(eval $(call spare_power_session,$(level),$(period)))))

# SLVT share of each level, hardened tiles counted at their own level
slvt-share: $(BUILD)/mcs_tile/final/mcs_tile.def $(TOP_DIR)/final/mcs_top.def
	python3 flow/checks/slvt_share.py --macro mcs_tile \
	  --level mcs_tile $(BUILD)/mcs_tile/final/mcs_tile.def --level mcs_top $(TOP_DIR)/final/mcs_top.def

# Channels between the tiles at the top
check-channels: $(TOP_DIR)/final/mcs_top.def $(BUILD)/mcs_tile/views/mcs_tile.lef
	python3 flow/checks/check_channels.py --def $(TOP_DIR)/final/mcs_top.def \
	  --lef $(BUILD)/mcs_tile/views/mcs_tile.lef --tile-def $(BUILD)/mcs_tile/final/mcs_tile.def

# Static IR drop of both levels added up, from sign-off's results at each grade. The 900 MHz
# grade draws more power, so its sum binds.
TILE_SIGNOFF_DIR ?= $(BUILD)/signoff/mcs_tile
TILE_900_SIGNOFF_DIR ?= $(BUILD)/signoff/mcs_tile_900
TOP_900_SIGNOFF_DIR ?= $(BUILD)/signoff/mcs_top_900
ir-sum:
	python3 flow/checks/ir_sum.py --tile $(TILE_SIGNOFF_DIR) --top $(TOP_SIGNOFF_DIR) \
	  --top-def $(TOP_DIR)/final/mcs_top.def --lef $(BUILD)/mcs_tile/views/mcs_tile.lef
	python3 flow/checks/ir_sum.py --tile $(TILE_900_SIGNOFF_DIR) --top $(TOP_900_SIGNOFF_DIR) \
	  --top-def $(TOP_DIR)/final/mcs_top.def --lef $(BUILD)/mcs_tile/views/mcs_tile.lef

# Each check of the project's own on a bad input, which it must reject. A fault that a
# check passes, or a check that cannot run on the good input, fails this target.
CHECK_FAULT_DIR ?= $(CHECKS_DIR)/faults
IR_CASES := tests/cases/ir

# Run a command that must fail: name, command; its log goes to the fault folder
define expect_failure
	@mkdir -p $(CHECK_FAULT_DIR)
	@if $(2) > $(CHECK_FAULT_DIR)/$(1).log 2>&1; then \
	  echo "FAULT MISSED $(1): the check passed on its bad input (log $(CHECK_FAULT_DIR)/$(1).log)"; exit 1; \
	else echo "fault caught  $(1)"; tail -2 $(CHECK_FAULT_DIR)/$(1).log | sed 's/^/    /'; fi
endef

.PHONY: check-faults fault-ir-sum fault-channels fault-slvt fault-tile-floorplan fault-flat-timing

check-faults: fault-ir-sum fault-channels fault-slvt fault-tile-floorplan fault-flat-timing fault-pin-order fault-equiv-top fault-equiv-final-tile fault-equiv-final-top fault-spare-list

# IR sum: a good case must pass, a switched tile over the limit and a report with no ir check must fail
fault-ir-sum:
	@mkdir -p $(CHECK_FAULT_DIR)
	@python3 flow/checks/ir_sum.py --tile $(IR_CASES)/tile --top $(IR_CASES)/top \
	  --top-def $(IR_CASES)/mcs_top.def --lef $(IR_CASES)/mcs_tile.lef > $(CHECK_FAULT_DIR)/ir_sum_good.log 2>&1 \
	  || { cat $(CHECK_FAULT_DIR)/ir_sum_good.log; echo "ir sum fails its good case"; exit 1; }
	$(call expect_failure,ir_sum_over,python3 flow/checks/ir_sum.py --tile $(IR_CASES)/tile --top $(IR_CASES)/top_over \
	  --top-def $(IR_CASES)/mcs_top.def --lef $(IR_CASES)/mcs_tile.lef)
	$(call expect_failure,ir_sum_missing,python3 flow/checks/ir_sum.py --tile $(IR_CASES)/tile --top $(IR_CASES)/top_missing \
	  --top-def $(IR_CASES)/mcs_top.def --lef $(IR_CASES)/mcs_tile.lef)

# Channels: one tile moved 2 um east widens its west channel past the limit
fault-channels: $(TOP_DIR)/final/mcs_top.def $(BUILD)/mcs_tile/views/mcs_tile.lef
	@mkdir -p $(CHECK_FAULT_DIR)
	python3 tests/faults/tile_shift_east.py $(TOP_DIR)/final/mcs_top.def $(CHECK_FAULT_DIR)/mcs_top_shifted.def u_tile2 2.0
	$(call expect_failure,channels,python3 flow/checks/check_channels.py --def $(CHECK_FAULT_DIR)/mcs_top_shifted.def \
	  --lef $(BUILD)/mcs_tile/views/mcs_tile.lef --tile-def $(BUILD)/mcs_tile/final/mcs_tile.def)

# SLVT share: the tile's RVT logic cells turned SLVT
fault-slvt: $(BUILD)/mcs_tile/final/mcs_tile.def $(TOP_DIR)/final/mcs_top.def
	@mkdir -p $(CHECK_FAULT_DIR)
	python3 tests/faults/slvt_swap.py $(BUILD)/mcs_tile/final/mcs_tile.def $(CHECK_FAULT_DIR)/mcs_tile_slvt.def
	$(call expect_failure,slvt,python3 flow/checks/slvt_share.py --macro mcs_tile \
	  --level mcs_tile $(CHECK_FAULT_DIR)/mcs_tile_slvt.def --level mcs_top $(TOP_DIR)/final/mcs_top.def)

# Tile floorplan: one link pin moved to the south edge
fault-tile-floorplan: $(BUILD)/mcs_tile/final/mcs_tile.def
	@mkdir -p $(CHECK_FAULT_DIR)
	python3 tests/faults/link_pin_south.py $(BUILD)/mcs_tile/final/mcs_tile.def $(CHECK_FAULT_DIR)/mcs_tile_pin_south.def
	$(call expect_failure,tile_floorplan,python3 flow/checks/check_tile_floorplan.py --def $(CHECK_FAULT_DIR)/mcs_tile_pin_south.def)

# Flat timing: 60 ps more hold uncertainty than the specification's, at FF in func,
# the tile's clock gate enables cut from timing, and slacks between 0 and the bars
fault-flat-timing: fault-flat-timing-bars
	$(call expect_failure,flat_timing,$(MAKE) --no-print-directory flat-timing-func-FF \
	  FLAT_SDC=tests/faults/flat_hold_margin.sdc FLAT_DIR=$(CHECK_FAULT_DIR)/flat)
	$(call expect_failure,flat_timing_gates,$(MAKE) --no-print-directory tile-timing-func-SS \
	  TILE_SDC_OVERRIDE=tests/faults/flat_gate_untimed.sdc TILE_TIMING_DIR=$(CHECK_FAULT_DIR)/tile)

# Take the passing run's worst slack down to half its bar with more uncertainty, so that
# the check must fail on a positive slack below the bar: hold at FF, setup at SS at 800 MHz.
# $(1): fault name, $(2): corner, $(3): setup or hold, $(4): bar
define flat_bar_fault
	@mkdir -p $(CHECK_FAULT_DIR)/$(1)
	@wns=$$(awk '{ for (i = 1; i < NF; i++) if ($$i == "WNS") { n++; if (n == $(if $(filter setup,$(3)),1,2)) print $$(i + 1) } }' \
	  $(FLAT_DIR)/func_$(2)/summary.rpt); \
	[ -n "$$wns" ] || { echo "no $(3) figure in $(FLAT_DIR)/func_$(2)/summary.rpt; run make flat-timing first"; exit 1; }; \
	extra=$$(echo "scale = 1; $$wns - $(4) / 2" | bc); \
	printf '# Deliberate test bug: %s ps more %s uncertainty, to leave a slack of half the bar\n\n' $$extra $(3) \
	  > $(CHECK_FAULT_DIR)/$(1)/fault.sdc; \
	echo 'source [file join $(CURDIR) constraints mcs_top_func.sdc]' >> $(CHECK_FAULT_DIR)/$(1)/fault.sdc; \
	echo "set_clock_uncertainty -$(3) [expr {$(if $(filter setup,$(3)),35,10) + $$extra}] [get_clocks sclk]" \
	  >> $(CHECK_FAULT_DIR)/$(1)/fault.sdc; \
	echo "$(1): $(3) WNS $$wns ps, adding $$extra ps of uncertainty"
	$(call expect_failure,$(1),$(MAKE) --no-print-directory flat-timing-func-$(2) \
	  FLAT_SDC=$(CHECK_FAULT_DIR)/$(1)/fault.sdc FLAT_DIR=$(CHECK_FAULT_DIR)/$(1))
	@grep -q 'FAIL func $(2), $(3) [0-9.]* ps below $(4) ps' $(CHECK_FAULT_DIR)/$(1).log \
	  || { echo "$(1): the check did not fail on a $(3) slack between 0 and $(4) ps"; exit 1; }
endef

.PHONY: fault-flat-timing-bars
fault-flat-timing-bars: flat-timing-func-SS flat-timing-func-FF
	$(call flat_bar_fault,flat_hold_bar,FF,hold,$(FLAT_HOLD_BAR))
	$(call flat_bar_fault,flat_setup_bar,SS,setup,$(call flat_setup_bar,func))

