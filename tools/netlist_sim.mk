# Scan, reset and clamp simulations with Poppy

BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
POPPY ?= poppy

NETLIST_SIM := $(BUILD)/netlist_sim
NETLIST_SIM_TIMEOUT ?= 1200
TILE_FINAL_NETLIST := $(BUILD)/mcs_tile/final/mcs_tile.v
TOP_FINAL_NETLIST := $(BUILD)/mcs_top/final/mcs_top.v
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(NETLIST_SIM)/cells.v
AON_FLOP_LIST := $(NETLIST_SIM)/aon_flops.svh
TOP_SW_OFF := $(NETLIST_SIM)/mcs_top_sw_off.v
NETLIST_SIM_RTL := rtl/mcs_pkg.sv $(filter-out rtl/mcs_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SCAN_BENCH := tests/scan/mcs_scan_tb.sv
RESET_BENCH := tests/xprop/mcs_reset_tb.sv
CLAMP_BENCH := tests/xprop/mcs_clamp_tb.sv
TILE_OFF := tests/xprop/mcs_tile_off.sv

# Four states throughout; the cells run untimed from their kit models
# Chain lengths that differ from the testbench's own, as +chain_length_PORT=N: the top's
# chains 1 and 3 hold 333 flip-flops since the ERROR response's two joined the layout
SCAN_PLUSARGS ?= +chain_length_33=333 +chain_length_35=333
# The design answers an unlisted address with ERROR, so the reset bench expects the response
RESET_PLUSARGS ?= +error_response=1

POPPY_NETLIST_FLAGS := --timescale 1ns/1ps -nospecify --threads $(THREADS) --build-threads $(THREADS) --seed 1

NETLIST_SIM_CHECKS := scan-sim-all-on scan-sim-sw-off reset-sim-rtl reset-sim-netlist clamp-sim clamp-structure
NETLIST_SIM_FAULTS := fault-scan-top fault-scan-tile fault-reset-rtl fault-reset-error fault-clamp-bypass \
  fault-clamp-invert fault-clamp-structure

.PHONY: netlist-sim netlist-sim-faults scan-sim reset-sim $(NETLIST_SIM_CHECKS) $(NETLIST_SIM_FAULTS)

netlist-sim:
	@failed=0; \
	for check in $(NETLIST_SIM_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=1; \
	done; \
	test $$failed = 0

netlist-sim-faults:
	@failed=0; \
	for check in $(NETLIST_SIM_FAULTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=1; \
	done; \
	test $$failed = 0

scan-sim: scan-sim-all-on scan-sim-sw-off
reset-sim: reset-sim-rtl reset-sim-netlist

# Run one simulation, log it and judge it: name, word of its result lines, expected outcome
# (pass, or fail for a run on a deliberately broken input), command. A fault counts as found
# only where the bench itself reports FAIL, never on a crash, a compile error or a time-out.
define netlist_sim_run
	@mkdir -p $(NETLIST_SIM)/logs
	@echo "netlist-sim: $(1) started"
	@start=$$(date +%s.%N); \
	timeout $(NETLIST_SIM_TIMEOUT) $(4) > $(NETLIST_SIM)/logs/$(1).log 2>&1; status=$$?; \
	end=$$(date +%s.%N); \
	grep -E '^(FIGURE|$(2) (PASS|FAIL|chain .* wrong|ERROR chain|throughput|first))' $(NETLIST_SIM)/logs/$(1).log | head -12; \
	result=$$(grep -E '$(2) (PASS|FAIL)' $(NETLIST_SIM)/logs/$(1).log | tail -n 1); \
	printf '%-20s %6.1f s  exit %d  %s\n' $(1) $$(echo "$$end - $$start" | bc) $$status "$${result:-no result line}"; \
	if [ $(3) = pass ]; then \
	  test $$status = 0 && grep -q '^$(2) PASS' $(NETLIST_SIM)/logs/$(1).log && \
	    ! grep -q -E '$(2) (FAIL|ERROR)' $(NETLIST_SIM)/logs/$(1).log; \
	else \
	  test $$status != 0 && test $$status != 124 && grep -q '$(2) FAIL' $(NETLIST_SIM)/logs/$(1).log && \
	    echo "$(1): the broken input is caught, as expected"; \
	fi
endef

# Cell models of every threshold, from the kit's RVT models
$(CELL_MODELS): tests/xprop/cell_models.py
	python3 tests/xprop/cell_models.py $(CELL_MODEL_DIR) $@

# Always-on flip-flops, the top's and those of tiles 0 to 3
$(AON_FLOP_LIST): tests/xprop/flop_list.py $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST)
	python3 tests/xprop/flop_list.py --top $(TOP_FINAL_NETLIST) --tile $(TILE_FINAL_NETLIST) $@

# Replace tiles 4 to 7 of a top netlist by unpowered tiles, and check that all four were found
define sw_off_copy
	@mkdir -p $(dir $(2))
	sed -E 's/^ mcs_tile (u_tile[4-7]) \(/ mcs_tile_off \1 (/' $(1) > $(2)
	test $$(grep -c -E '^ mcs_tile_off u_tile[4-7] \(' $(2)) = 4
endef

$(TOP_SW_OFF): $(TOP_FINAL_NETLIST)
	$(call sw_off_copy,$<,$@)

# Scan shift through every chain, all tiles on
scan-sim-all-on: $(CELL_MODELS) $(TILE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)
	$(call netlist_sim_run,$@,SCAN,pass,$(POPPY) sim $(CELL_MODELS) $(TILE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) \
	  $(SCAN_BENCH) --top mcs_scan_tb $(POPPY_NETLIST_FLAGS) $(SCAN_PLUSARGS) +scan_clamp=0)

# Scan shift with scan_clamp at 1 and tiles 4 to 7 unknown
scan-sim-sw-off: $(CELL_MODELS) $(TILE_FINAL_NETLIST) $(TOP_SW_OFF)
	$(call netlist_sim_run,$@,SCAN,pass,$(POPPY) sim $(CELL_MODELS) $(TILE_FINAL_NETLIST) $(TOP_SW_OFF) $(TILE_OFF) \
	  $(SCAN_BENCH) --top mcs_scan_tb $(POPPY_NETLIST_FLAGS) $(SCAN_PLUSARGS) +scan_clamp=1)

# Reset from an unknown state, RTL and final netlists
reset-sim-rtl: $(CELL_MODELS) $(NETLIST_SIM_RTL)
	$(call netlist_sim_run,$@,RESET,pass,$(POPPY) sim $(CELL_MODELS) $(NETLIST_SIM_RTL) \
	  $(RESET_BENCH) --top mcs_reset_tb $(POPPY_NETLIST_FLAGS) $(RESET_PLUSARGS))

reset-sim-netlist: $(CELL_MODELS) $(TILE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)
	$(call netlist_sim_run,$@,RESET,pass,$(POPPY) sim $(CELL_MODELS) $(TILE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) \
	  $(RESET_BENCH) --top mcs_reset_tb $(POPPY_NETLIST_FLAGS) $(RESET_PLUSARGS))

# Clamp check: tiles 4 to 7 unknown from time 0, a block reset, then traffic on lanes 0 to 31
clamp-sim: $(CELL_MODELS) $(TILE_FINAL_NETLIST) $(TOP_SW_OFF) $(AON_FLOP_LIST)
	$(call netlist_sim_run,$@,CLAMP,pass,$(POPPY) sim $(CELL_MODELS) $(TILE_FINAL_NETLIST) $(TOP_SW_OFF) $(TILE_OFF) \
	  $(CLAMP_BENCH) +incdir+$(NETLIST_SIM) --top mcs_clamp_tb $(POPPY_NETLIST_FLAGS))

# Clamp structure: every output bit of tiles 4 to 7 meets its clamp first. A four-state run
# cannot see a missing clamp on a bit that the merge qualifies by up_valid, nor a buffer
# ahead of the clamp, since both only pass an unknown on to the clamp.
clamp-structure: $(CELL_MODELS) $(TOP_FINAL_NETLIST)
	@mkdir -p $(NETLIST_SIM)/logs
	@python3 tests/xprop/clamp_structure.py --top $(TOP_FINAL_NETLIST) --cells $(CELL_MODELS) \
	  > $(NETLIST_SIM)/logs/$@.log 2>&1; status=$$?; \
	cat $(NETLIST_SIM)/logs/$@.log; \
	printf '%-20s exit %d\n' $@ $$status; \
	test $$status = 0

# Broken inputs, each of which its check must reject
FAULT_DIR := $(NETLIST_SIM)/faults

fault-scan-top: $(CELL_MODELS) $(TILE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/reconnect_scan_in.py $(TOP_FINAL_NETLIST) $(FAULT_DIR)/mcs_top_scan.v
	$(call netlist_sim_run,$@,SCAN,fail,$(POPPY) sim $(CELL_MODELS) $(TILE_FINAL_NETLIST) $(FAULT_DIR)/mcs_top_scan.v \
	  $(SCAN_BENCH) --top mcs_scan_tb $(POPPY_NETLIST_FLAGS) $(SCAN_PLUSARGS) +scan_clamp=0)

fault-scan-tile: $(CELL_MODELS) $(TILE_FINAL_NETLIST) $(TOP_SW_OFF)
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/reconnect_scan_in.py $(TILE_FINAL_NETLIST) $(FAULT_DIR)/mcs_tile_scan.v
	$(call netlist_sim_run,$@,SCAN,fail,$(POPPY) sim $(CELL_MODELS) $(FAULT_DIR)/mcs_tile_scan.v $(TOP_SW_OFF) $(TILE_OFF) \
	  $(SCAN_BENCH) --top mcs_scan_tb $(POPPY_NETLIST_FLAGS) $(SCAN_PLUSARGS) +scan_clamp=1)

# Break the reset of the select registers, the second reset branch of mcs_select. The first is the
# applied drop mask's, whose missing reset shows at no output, since the first slot after a reset
# grants nothing and the mask loads before the next.
fault-reset-rtl: $(CELL_MODELS) $(NETLIST_SIM_RTL)
	python3 tests/faults/drop_register_reset.py rtl $(FAULT_DIR)/rtl_select mcs_select "if (!rst_n) begin" 2
	$(call netlist_sim_run,$@,RESET,fail,$(POPPY) sim $(CELL_MODELS) $(FAULT_DIR)/rtl_select/mcs_pkg.sv \
	  $(filter-out %/mcs_pkg.sv,$(addprefix $(FAULT_DIR)/rtl_select/,$(notdir $(NETLIST_SIM_RTL)))) \
	  $(RESET_BENCH) --top mcs_reset_tb $(POPPY_NETLIST_FLAGS) $(RESET_PLUSARGS))

# Take the reset out of the ERROR response registers, the fifth reset branch of mcs_ahb_regs: a
# transfer offered through the reset then starts a response
fault-reset-error: $(CELL_MODELS) $(NETLIST_SIM_RTL)
	python3 tests/faults/drop_register_reset.py rtl $(FAULT_DIR)/rtl_error mcs_ahb_regs "if (!rst_n) begin" 5
	$(call netlist_sim_run,$@,RESET,fail,$(POPPY) sim $(CELL_MODELS) $(FAULT_DIR)/rtl_error/mcs_pkg.sv \
	  $(filter-out %/mcs_pkg.sv,$(addprefix $(FAULT_DIR)/rtl_error/,$(notdir $(NETLIST_SIM_RTL)))) \
	  $(RESET_BENCH) --top mcs_reset_tb $(POPPY_NETLIST_FLAGS) $(RESET_PLUSARGS))

fault-clamp-bypass: $(CELL_MODELS) $(TILE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(AON_FLOP_LIST)
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/open_clamp.py $(TOP_FINAL_NETLIST) $(FAULT_DIR)/mcs_top_bypass.v bypass u_clamp_link4
	$(call sw_off_copy,$(FAULT_DIR)/mcs_top_bypass.v,$(FAULT_DIR)/mcs_top_bypass_sw_off.v)
	$(call netlist_sim_run,$@,CLAMP,fail,$(POPPY) sim $(CELL_MODELS) $(TILE_FINAL_NETLIST) \
	  $(FAULT_DIR)/mcs_top_bypass_sw_off.v $(TILE_OFF) $(CLAMP_BENCH) +incdir+$(NETLIST_SIM) --top mcs_clamp_tb \
	  $(POPPY_NETLIST_FLAGS))

fault-clamp-invert: $(CELL_MODELS) $(TILE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(AON_FLOP_LIST)
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/open_clamp.py $(TOP_FINAL_NETLIST) $(FAULT_DIR)/mcs_top_invert.v invert u_clamp_up4
	$(call sw_off_copy,$(FAULT_DIR)/mcs_top_invert.v,$(FAULT_DIR)/mcs_top_invert_sw_off.v)
	$(call netlist_sim_run,$@,CLAMP,fail,$(POPPY) sim $(CELL_MODELS) $(TILE_FINAL_NETLIST) \
	  $(FAULT_DIR)/mcs_top_invert_sw_off.v $(TILE_OFF) $(CLAMP_BENCH) +incdir+$(NETLIST_SIM) --top mcs_clamp_tb \
	  $(POPPY_NETLIST_FLAGS))

fault-clamp-structure: $(CELL_MODELS) $(TOP_FINAL_NETLIST)
	@mkdir -p $(FAULT_DIR) $(NETLIST_SIM)/logs
	python3 tests/faults/open_clamp.py $(TOP_FINAL_NETLIST) $(FAULT_DIR)/mcs_top_weight.v bypass u_clamp_up4 --gate _005_
	@python3 tests/xprop/clamp_structure.py --top $(FAULT_DIR)/mcs_top_weight.v --cells $(CELL_MODELS) \
	  > $(NETLIST_SIM)/logs/$@.log 2>&1; status=$$?; \
	grep -A2 'CLAMPS FAIL every output bit' $(NETLIST_SIM)/logs/$@.log; \
	printf '%-20s exit %d\n' $@ $$status; \
	test $$status = 1 && grep -q 'CLAMPS FAIL every output bit' $(NETLIST_SIM)/logs/$@.log && \
	  echo "$@: the broken input is caught, as expected"
