# Simulation of the testbench: Verilator and Poppy

BUILD ?= build
THREADS ?= 4
SIM_BUILD := $(BUILD)/tb

# Sources, packages first
RTL_FILES := rtl/mcs_pkg.sv $(filter-out rtl/mcs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_MODEL_FILES := tb/models/ICGx1_ASAP7_75t_R.sv
TB_FILES := tb/mcs_model_pkg.sv tb/mcs_tb.sv
SIM_FILES := $(TB_MODEL_FILES) $(RTL_FILES) $(TB_FILES)

# Runs, one a plusargs entry; the period goes last
BENCH_RUNS := workload sw_off random1 random2 random3 fair resets1 resets2 resets3 clamp1 clamp2 regs
BENCH_ARGS_workload := +test=workload +drop
BENCH_ARGS_sw_off := +test=sw_off +drop
BENCH_ARGS_random1 := +test=random +seed=1
BENCH_ARGS_random2 := +test=random +seed=2 +drop
BENCH_ARGS_random3 := +test=random +seed=3 +drop
BENCH_ARGS_fair := +test=fair +seed=4
BENCH_ARGS_resets1 := +test=resets +seed=5 +drop
BENCH_ARGS_resets2 := +test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6
BENCH_ARGS_resets3 := +test=resets +seed=10 +verilator+rand+reset+2 +verilator+seed+7 +drop
BENCH_ARGS_clamp1 := +test=clamp +seed=7 +drop
BENCH_ARGS_clamp2 := +test=clamp +seed=9
BENCH_ARGS_regs := +test=regs +seed=8 +drop
BENCH_PERIOD := +period_ns=1.25

VERILATOR_BENCH := $(SIM_BUILD)/verilator/mcs_tb
VERILATOR_FLAGS := --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) --top-module mcs_tb

POPPY_LIST := $(SIM_BUILD)/poppy.f
POPPY_FLAGS := --top mcs_tb --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS)

.PHONY: bench bench-poppy $(addprefix bench-,$(BENCH_RUNS)) $(addprefix bench-poppy-,$(BENCH_RUNS))

$(VERILATOR_BENCH): $(SIM_FILES)
	@mkdir -p $(SIM_BUILD)/verilator
	verilator $(VERILATOR_FLAGS) -Mdir $(SIM_BUILD)/verilator -o mcs_tb $(SIM_FILES) \
	  > $(SIM_BUILD)/verilator/build.log 2>&1 || (tail -40 $(SIM_BUILD)/verilator/build.log; exit 1)

# Run one simulation and judge it by its last line. Verilator's own run report,
# whose lines start with '- ', follows BENCH PASS and is skipped.
# $(1): run name, $(2): command
define run_bench
	@mkdir -p $(SIM_BUILD)/logs
	@start=$$(date +%s.%N); \
	$(2) > $(SIM_BUILD)/logs/$(1).log 2>&1; \
	end=$$(date +%s.%N); \
	last=$$(grep -v '^- ' $(SIM_BUILD)/logs/$(1).log | tail -n 1); \
	grep '^FIGURE' $(SIM_BUILD)/logs/$(1).log || true; \
	printf '%-10s %6.1f s  %s\n' $(1) $$(echo "$$end - $$start" | bc) "$$last"; \
	test "$$last" = "BENCH PASS" && ! grep -q -e 'BENCH FAIL' -e '%Error' $(SIM_BUILD)/logs/$(1).log
endef

bench: $(VERILATOR_BENCH)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$run || failed=1; \
	done; \
	printf 'all runs   %6.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	test $$failed = 0

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(VERILATOR_BENCH)
	$(call run_bench,$*,$(VERILATOR_BENCH) $(BENCH_ARGS_$*) $(BENCH_PERIOD))

$(POPPY_LIST): $(SIM_FILES)
	@mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_FILES) > $@

bench-poppy: $(POPPY_LIST)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-poppy-$$run || failed=1; \
	done; \
	printf 'all runs   %6.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	test $$failed = 0

$(addprefix bench-poppy-,$(BENCH_RUNS)): bench-poppy-%: $(POPPY_LIST)
	$(call run_bench,poppy-$*,poppy sim -f $(POPPY_LIST) $(POPPY_FLAGS) --cache $(SIM_BUILD)/poppy-cache --seed 1 $(BENCH_ARGS_$*) $(BENCH_PERIOD))
