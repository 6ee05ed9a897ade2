# Checks of targets that sign-off does not measure

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= $(BUILD)/checks
CHECKS_THREADS ?= 4
CHECK_MODES := func func_sw_off shift
CHECK_CORNERS := SS FF
FLAT_DIR ?= $(CHECKS_DIR)/flat

.PHONY: checks flat-timing slvt-share check-channels ir-sum

checks: flat-timing slvt-share check-channels ir-sum

# Flat timing of both levels, one session for each mode and corner; two at a time with make -j2 -k.
# FLAT_SDC replaces the mode's constraints and FLAT_DIR the reports' folder, for a run on a fault.
define flat_session
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2): $(BUILD)/mcs_top/final/mcs_top.v $(BUILD)/mcs_tile/final/mcs_tile.v \
    $(CHECKS_DIR)/spef/mcs_top.spef $(CHECKS_DIR)/spef/mcs_tile.spef constraints/mcs_top_$(1).sdc
	@mkdir -p $(FLAT_DIR)
	@MODE=$(1) CORNER=$(2) OUT_DIR=$(FLAT_DIR)/$(1)_$(2) FLOW_HOME=$(FLOW_HOME) \
	  TOP_NETLIST=$(BUILD)/mcs_top/final/mcs_top.v TILE_NETLIST=$(BUILD)/mcs_tile/final/mcs_tile.v \
	  TOP_SPEF=$(CHECKS_DIR)/spef/mcs_top.spef TILE_SPEF=$(CHECKS_DIR)/spef/mcs_tile.spef \
	  SDC=$(or $(FLAT_SDC),constraints/mcs_top_$(1).sdc) \
	  sta -no_splash -threads $(CHECKS_THREADS) -exit flow/checks/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1; \
	  status=$$$$?; grep '^flat timing:' $(FLAT_DIR)/$(1)_$(2).log | tail -3; exit $$$$status
flat-timing: flat-timing-$(1)-$(2)
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# SLVT share of each level, hardened tiles counted at their own level
slvt-share: $(BUILD)/mcs_tile/final/mcs_tile.def $(BUILD)/mcs_top/final/mcs_top.def
	python3 flow/checks/slvt_share.py --macro mcs_tile \
	  --level mcs_tile $(BUILD)/mcs_tile/final/mcs_tile.def --level mcs_top $(BUILD)/mcs_top/final/mcs_top.def

# Channels between the tiles at the top
check-channels: $(BUILD)/mcs_top/final/mcs_top.def $(BUILD)/mcs_tile/views/mcs_tile.lef
	python3 flow/checks/check_channels.py --def $(BUILD)/mcs_top/final/mcs_top.def \
	  --lef $(BUILD)/mcs_tile/views/mcs_tile.lef --tile-def $(BUILD)/mcs_tile/final/mcs_tile.def

# Static IR drop of both levels added up, from sign-off's results
ir-sum:
	python3 flow/checks/ir_sum.py --tile $(BUILD)/signoff/mcs_tile --top $(BUILD)/signoff/mcs_top \
	  --top-def $(BUILD)/mcs_top/final/mcs_top.def --lef $(BUILD)/mcs_tile/views/mcs_tile.lef
