# Side-by-side runs of sign-off's mutant survivors against the original RTL
# Evidence for the run records, not a sign-off check: make mutant-pairs

BUILD ?= build
PAIR_DIR ?= $(BUILD)/mutant_pairs
PAIR_JOBS ?= 4
PAIR_BINARY := $(PAIR_DIR)/obj/pair_tb
PAIR_SOURCES := $(wildcard rtl/*.sv) tests/mutants/pair_copies.py tests/mutants/mcs_pair_top.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv tb/mcs_model_pkg.sv tb/mcs_tb.sv

.PHONY: mutant-pairs

# Build the testbench around both copies
$(PAIR_BINARY): $(PAIR_SOURCES)
	@rm -rf $(PAIR_DIR)/original $(PAIR_DIR)/mutant
	python3 tests/mutants/pair_copies.py --rtl rtl --out $(PAIR_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(PAIR_JOBS) --top-module mcs_tb \
	  -Mdir $(PAIR_DIR)/obj -o pair_tb tb/models/ICGx1_ASAP7_75t_R.sv rtl/mcs_pkg.sv \
	  $(PAIR_DIR)/original/*.sv $(PAIR_DIR)/mutant/*.sv tests/mutants/mcs_pair_top.sv \
	  tb/mcs_model_pkg.sv tb/mcs_tb.sv > $(PAIR_DIR)/build.log 2>&1 || (tail -40 $(PAIR_DIR)/build.log; exit 1)

# Run every testbench run on each mutant and its original
mutant-pairs: $(PAIR_BINARY)
	@rm -rf $(PAIR_DIR)/logs
	python3 tests/mutants/pair_runs.py --binary $(PAIR_BINARY) --logs $(PAIR_DIR)/logs --jobs $(PAIR_JOBS)
