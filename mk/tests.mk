# Unlocked testbenches of the drop registers, and the top's gating checks on broken RTL copies

BUILD ?= build
TESTS_DIR ?= $(BUILD)/tests
TESTS_RTL := tb/models/ICGx1_ASAP7_75t_R.sv rtl/mcs_pkg.sv $(filter-out rtl/mcs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
DROP_WRITES_FILES := tests/drop_writes/mcs_drop_writes_tb.sv
GATING_TOP_FILES := tests/gating/mcs_gating_pkg.sv tests/gating/mcs_gate_probe.sv tests/gating/mcs_winner_probe.sv \
  tests/gating/mcs_drop_probe.sv tests/gating/mcs_gating_tb.sv
# Build without optimization: the runs are short and the builds are not
TESTS_VERILATOR := verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 -MAKEFLAGS "OPT_FAST=-O0"

# Build a testbench: folder, top module, RTL folder, bench files
define build_test
	@rm -rf $(1) && mkdir -p $(1)
	@$(TESTS_VERILATOR) --top-module $(2) -Mdir $(1)/obj -o sim \
	  tb/models/ICGx1_ASAP7_75t_R.sv $(3)/mcs_pkg.sv $$(ls $(3)/*.sv | grep -v mcs_pkg.sv) $(4) \
	  > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

# Run a built testbench and pass only on its last line, BENCH PASS
define run_test
	@$(1)/obj/sim $(2) > $(1)/run.log 2>&1; status=$$?; \
	last=$$(grep -v '^- ' $(1)/run.log | tail -n 1); echo "$(1): $$last"; \
	test $$status = 0 && test "$$last" = "BENCH PASS" && ! grep -q -e 'BENCH FAIL' -e '%Error' $(1)/run.log
endef

.PHONY: drop-writes fault-drop-writes fault-gating-top error-mutants test-benches

test-benches: drop-writes fault-drop-writes fault-gating-top error-mutants

# The ERROR logic's own mutants, each of which the testbench must fail
error-mutants:
	python3 tests/eco2/error_mutants.py --rtl rtl --tb tb --work $(BUILD)/error_mutants --threads 4 --parallel 2

# Byte and halfword stores to OUT_DROP_LO and OUT_DROP_HI at both grades
drop-writes: $(TESTS_RTL) $(DROP_WRITES_FILES)
	$(call build_test,$(TESTS_DIR)/drop_writes,mcs_drop_writes_tb,rtl,$(DROP_WRITES_FILES))
	$(call run_test,$(TESTS_DIR)/drop_writes,+seed=1 +period_ns=1.25)
	$(call run_test,$(TESTS_DIR)/drop_writes,+seed=2 +period_ns=1.111)

# The same testbench on an RTL copy whose drop registers honour the byte lanes, which it must fail
fault-drop-writes:
	@rm -rf $(TESTS_DIR)/byte_enables_rtl && mkdir -p $(TESTS_DIR)/byte_enables_rtl && cp -r rtl $(TESTS_DIR)/byte_enables_rtl/
	@patch -s -d $(TESTS_DIR)/byte_enables_rtl -p1 < tests/drop_writes/byte_enables.patch
	$(call build_test,$(TESTS_DIR)/byte_enables,mcs_drop_writes_tb,$(TESTS_DIR)/byte_enables_rtl/rtl,$(DROP_WRITES_FILES))
	@if $(MAKE) --no-print-directory run-test-quiet TEST_DIR=$(TESTS_DIR)/byte_enables TEST_ARGS="+seed=1"; then \
	  echo "FAULT MISSED byte_enables: the drop write testbench passed on byte-lane writes"; exit 1; \
	else echo "fault caught  byte_enables"; fi

# The clock gating testbench on RTL copies with one gate enable broken (the top's three new
# gates, and a lane's section gates without their reset term), built side by side
GATING_TOP_FAULTS := $(basename $(notdir $(wildcard tests/gating/*.patch)))
.PHONY: $(addprefix fault-gating-,$(GATING_TOP_FAULTS))
fault-gating-top:
	@$(MAKE) --no-print-directory -j4 -k $(addprefix fault-gating-,$(GATING_TOP_FAULTS))

$(addprefix fault-gating-,$(GATING_TOP_FAULTS)): fault-gating-%:
	@rm -rf $(TESTS_DIR)/$*_rtl && mkdir -p $(TESTS_DIR)/$*_rtl && cp -r rtl $(TESTS_DIR)/$*_rtl/
	@patch -s -d $(TESTS_DIR)/$*_rtl -p1 < tests/gating/$*.patch
	$(call build_test,$(TESTS_DIR)/$*,mcs_gating_tb,$(TESTS_DIR)/$*_rtl/rtl,$(GATING_TOP_FILES))
	@if $(MAKE) --no-print-directory run-test-quiet TEST_DIR=$(TESTS_DIR)/$* TEST_ARGS="+seed=1"; then \
	  echo "FAULT MISSED $*: the clock gating testbench passed"; exit 1; \
	else echo "fault caught  $*"; fi

.PHONY: build-test run-test-quiet
build-test:
	$(call build_test,$(TEST_DIR),$(TEST_TOP),$(TEST_RTL),$(TEST_FILES))

run-test-quiet:
	$(call run_test,$(TEST_DIR),$(TEST_ARGS))
