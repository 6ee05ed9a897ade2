# Pin order documents, IR views and the full hand-off

BUILD ?= build
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff-work

.PHONY: pin-order-docs check-pin-order-docs fault-pin-order handoff-views handoff-ir handoff-all

# Pin order documents from the floorplan databases
PIN_ORDER_TILE_DEF ?= $(BUILD)/mcs_tile/floorplan/mcs_tile.def
PIN_ORDER_TOP_DEF ?= $(BUILD)/mcs_top/floorplan/mcs_top.def
PIN_ORDER_DOCS := pin_order_link.rst pin_order_xbar.rst
PIN_ORDER_CHECK_DIR ?= $(BUILD)/pin_order_docs
pin_order_command = python3 flow/handoff/pin_order_doc.py --tile-def $(PIN_ORDER_TILE_DEF) \
  --top-def $(PIN_ORDER_TOP_DEF) --out-dir $(1)

pin-order-docs:
	$(call pin_order_command,doc)

# Regenerate the documents outside doc/ and fail where a committed one differs
check-pin-order-docs:
	@rm -rf $(PIN_ORDER_CHECK_DIR)
	$(call pin_order_command,$(PIN_ORDER_CHECK_DIR))
	@status=0; for name in $(PIN_ORDER_DOCS); do \
	  if diff -u doc/$$name $(PIN_ORDER_CHECK_DIR)/$$name > $(PIN_ORDER_CHECK_DIR)/$$name.diff; then \
	    echo "pin order docs: doc/$$name equals the floorplan's"; \
	  else head -20 $(PIN_ORDER_CHECK_DIR)/$$name.diff; \
	    echo "pin order docs: FAIL, doc/$$name differs from the floorplan's, run make pin-order-docs"; status=1; fi; \
	done; exit $$status

# Pin order check: the floorplans must pass, and each with two link pins or two crossbar
# ports swapped must fail. The expect_failure recipe is the one of the project's other checks.
PIN_ORDER_FAULT_DIR ?= $(BUILD)/checks/faults
fault-pin-order:
	@mkdir -p $(PIN_ORDER_FAULT_DIR)
	@$(MAKE) --no-print-directory check-pin-order-docs > $(PIN_ORDER_FAULT_DIR)/pin_order_good.log 2>&1 \
	  || { cat $(PIN_ORDER_FAULT_DIR)/pin_order_good.log; echo "pin order docs fail their good case"; exit 1; }
	python3 tests/faults/swap_pins.py $(PIN_ORDER_TILE_DEF) $(PIN_ORDER_FAULT_DIR)/mcs_tile_swapped.def \
	  'req_data[3]' 'req_data[4]'
	$(call expect_failure,pin_order_link,$(MAKE) --no-print-directory check-pin-order-docs \
	  PIN_ORDER_TILE_DEF=$(PIN_ORDER_FAULT_DIR)/mcs_tile_swapped.def PIN_ORDER_CHECK_DIR=$(PIN_ORDER_FAULT_DIR)/pin_order_link)
	python3 tests/faults/swap_pins.py $(PIN_ORDER_TOP_DEF) $(PIN_ORDER_FAULT_DIR)/mcs_top_swapped.def \
	  'xbar_sel[7]' 'xbar_sel[8]'
	$(call expect_failure,pin_order_xbar,$(MAKE) --no-print-directory check-pin-order-docs \
	  PIN_ORDER_TOP_DEF=$(PIN_ORDER_FAULT_DIR)/mcs_top_swapped.def PIN_ORDER_CHECK_DIR=$(PIN_ORDER_FAULT_DIR)/pin_order_xbar)

# IR views of both levels from their sign-off runs, which are read and never run here.
# They come from the 900 MHz grade, whose power and drop are the higher.
HANDOFF_IR_TILE ?= $(BUILD)/signoff/mcs_tile_900
HANDOFF_IR_TOP ?= $(BUILD)/signoff/mcs_top_900
HANDOFF_IR_DIR := $(HANDOFF_DIR)/ir
HANDOFF_IR_WORK := $(HANDOFF_WORK)/ir
HANDOFF_COMMAND_ir := python3 flow/handoff/ir_views.py --tile $(HANDOFF_IR_TILE) --top $(HANDOFF_IR_TOP) \
  --top-def $(HANDOFF_TOP_FINAL)/mcs_top.def --lef $(BUILD)/mcs_tile/views/mcs_tile.lef --out $(HANDOFF_IR_DIR)

handoff-ir:
	@for run in $(HANDOFF_IR_TILE) $(HANDOFF_IR_TOP); do \
	  test -f $$run/report.json || { echo "handoff-ir: $$run holds no sign-off run, so sign that level off first"; exit 1; }; \
	done
	@echo "handoff: ir"
	@mkdir -p $(HANDOFF_IR_WORK)
	@$(HANDOFF_COMMAND_ir) --inputs $(HANDOFF_IR_WORK)/inputs.txt > $(HANDOFF_IR_WORK)/run.log 2>&1 \
	  || { tail -20 $(HANDOFF_IR_WORK)/run.log; exit 1; }
	@sha256sum flow/handoff/ir_views.py flow/checks/ir_sum.py $$(cat $(HANDOFF_IR_WORK)/inputs.txt) \
	  > $(HANDOFF_IR_WORK)/inputs.sha256
	@for file in $(HANDOFF_IR_DIR)/*; do printf '%s\t%s\n' "$$file" '$(HANDOFF_COMMAND_ir)'; done \
	  > $(HANDOFF_IR_WORK)/commands.tsv
	@grep -E '^(PASS|FAIL) |worst|^ir (sum|views): (PASS|FAIL)' $(HANDOFF_IR_WORK)/run.log

# Rewrite the manifest when the checkout's commit or state changes, and when IR views are present
HANDOFF_COMMIT := $(HANDOFF_WORK)/manifest/commit.txt
$(HANDOFF_COMMIT): FORCE
	@mkdir -p $(@D)
	@{ git rev-parse HEAD && if [ -n "$$(git status --porcelain)" ]; then echo "with uncommitted changes"; fi; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(HANDOFF_WORK)/manifest/inputs.sha256: $(HANDOFF_COMMIT) $(wildcard $(HANDOFF_IR_DIR)/*)

# Spare cell lists of both levels from the final layouts; the step fails on a spare
# whose inputs are not all on its own tie cell or whose output drives anything
HANDOFF_SPARE_LISTS := $(HANDOFF_DIR)/mcs_tile/mcs_tile_spares.tsv $(HANDOFF_DIR)/mcs_top/mcs_top_spares.tsv
HANDOFF_CELL_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(HANDOFF_WORK)/spares/inputs.sha256: flow/handoff/spare_list.py FORCE
	$(call handoff_digest,$(HANDOFF_TILE_FINAL)/mcs_tile.def $(HANDOFF_TOP_FINAL)/mcs_top.def)

$(HANDOFF_SPARE_LISTS) &: $(HANDOFF_WORK)/spares/inputs.sha256
	$(call handoff_run,spares,python3 flow/handoff/spare_list.py --tile-def $(HANDOFF_TILE_FINAL)/mcs_tile.def \
	  --top-def $(HANDOFF_TOP_FINAL)/mcs_top.def --lef $(HANDOFF_CELL_LEFS) --out $(HANDOFF_DIR),$(HANDOFF_SPARE_LISTS))
	@grep -E "^spare list: (PASS|FAIL|mcs_|block)" $(HANDOFF_WORK)/spares/run.log

HANDOFF_FILES += $(HANDOFF_SPARE_LISTS)
$(HANDOFF_WORK)/manifest/inputs.sha256: $(HANDOFF_SPARE_LISTS)

# Final DEFs of both levels, the base that a metal-only change is frozen against
$(eval $(call handoff_copy,mcs_tile/def,$(HANDOFF_TILE_FINAL)/mcs_tile.def,$(HANDOFF_DIR)/mcs_tile/mcs_tile.def))
$(eval $(call handoff_copy,mcs_top/def,$(HANDOFF_TOP_FINAL)/mcs_top.def,$(HANDOFF_DIR)/mcs_top/mcs_top.def))
$(HANDOFF_WORK)/manifest/inputs.sha256: $(HANDOFF_DIR)/mcs_tile/mcs_tile.def $(HANDOFF_DIR)/mcs_top/mcs_top.def

# Spare lists: the final layouts must pass, and a tile with one spare input open must fail
.PHONY: fault-spare-list
fault-spare-list:
	@mkdir -p $(CHECK_FAULT_DIR)
	python3 tests/faults/untie_spare.py $(HANDOFF_TILE_FINAL)/mcs_tile.def $(CHECK_FAULT_DIR)/mcs_tile_untied.def
	$(call expect_failure,spare_list,python3 flow/handoff/spare_list.py --tile-def $(CHECK_FAULT_DIR)/mcs_tile_untied.def \
	  --top-def $(HANDOFF_TOP_FINAL)/mcs_top.def --lef $(HANDOFF_CELL_LEFS) --out $(CHECK_FAULT_DIR)/spare_list)

# Pictures of each level with its spare cells highlighted, from the final DEFs, copied to doc/
PICTURE_DIR ?= $(BUILD)/pictures
.PHONY: spare-pictures
spare-pictures: $(HANDOFF_TILE_FINAL)/mcs_tile.def $(HANDOFF_TOP_FINAL)/mcs_top.def
	@mkdir -p $(PICTURE_DIR)
	@for level in mcs_tile mcs_top; do \
	  def=$$( [ $$level = mcs_tile ] && echo $(HANDOFF_TILE_FINAL)/mcs_tile.def || echo $(HANDOFF_TOP_FINAL)/mcs_top.def ); \
	  grep -E '^ *- spare_[A-Za-z0-9_]* [A-Za-z0-9]+_ASAP7' $$def | awk '{print $$2}' | grep -v '_tie$$' > $(PICTURE_DIR)/$${level}_spares.txt; \
	  test -s $(PICTURE_DIR)/$${level}_spares.txt || { echo "spare pictures: no spares in $$def"; exit 1; }; \
	  echo "spare pictures: $$level, $$(wc -l < $(PICTURE_DIR)/$${level}_spares.txt) spares"; \
	  QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TILE_LEF=$(BUILD)/mcs_tile/views/mcs_tile.lef \
	    PICTURE_DEF=$$def PICTURE_PNG=$(PICTURE_DIR)/$${level}_spares.png PICTURE_WIDTH=$$( [ $$level = mcs_tile ] && echo 400 || echo 1600 ) \
	    PICTURE_LAYERS= PICTURE_DENSITY=0 PICTURE_HIGHLIGHT=$(PICTURE_DIR)/$${level}_spares.txt \
	    openroad -no_splash -threads 4 -exit flow/top/save_picture.tcl > $(PICTURE_DIR)/$${level}_spares.log 2>&1 \
	    || { tail -5 $(PICTURE_DIR)/$${level}_spares.log; exit 1; }; \
	  cp $(PICTURE_DIR)/$${level}_spares.png doc/$${level}_spares.png; \
	done

# Port timing table of the integration notes, from the top's hand-off views at SS and FF
.PHONY: port-timing-doc
port-timing-doc: $(HANDOFF_DIR)/mcs_top/mcs_top_SS.lib $(HANDOFF_DIR)/mcs_top/mcs_top_FF.lib
	python3 flow/handoff/port_timing.py --lib-ss $(HANDOFF_DIR)/mcs_top/mcs_top_SS.lib \
	  --lib-ff $(HANDOFF_DIR)/mcs_top/mcs_top_FF.lib --out doc/port_timing_table.rst

# Every view and check of the hand-off without its manifest
handoff-views: $(HANDOFF_FILES) $(HANDOFF_CHECKS)

# The views, the IR views, then the manifest of all of them. Each step is its own make
# run, so that the last one finds the IR views that the second wrote.
handoff-all:
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory handoff-ir
	@$(MAKE) --no-print-directory $(HANDOFF_DIR)/MANIFEST.tsv

# The block's abstract must equal release 1.2's in size and every pin, and the tile's link layer pins
# must stay where release 1.2 put them. The references are pin tables that flow/handoff/compare_lef_pins.py
# wrote from release 1.2's abstracts.
ABSTRACT_REFERENCE := flow/handoff/reference
TILE_LINK_PINS := 'req_*' 'gnt_*'

.PHONY: check-abstract-pins fault-abstract-pins
check-abstract-pins: $(HANDOFF_DIR)/mcs_top/mcs_top.lef $(HANDOFF_DIR)/mcs_tile/mcs_tile.lef
	python3 flow/handoff/compare_lef_pins.py $(ABSTRACT_REFERENCE)/mcs_top_1.2_pins.tsv $(HANDOFF_DIR)/mcs_top/mcs_top.lef
	python3 flow/handoff/compare_lef_pins.py $(ABSTRACT_REFERENCE)/mcs_tile_1.2_link_pins.tsv $(HANDOFF_DIR)/mcs_tile/mcs_tile.lef \
	  --pins $(TILE_LINK_PINS)

# The comparison on copies of both abstracts with one pin moved
fault-abstract-pins: $(HANDOFF_DIR)/mcs_top/mcs_top.lef $(HANDOFF_DIR)/mcs_tile/mcs_tile.lef
	@mkdir -p $(CHECK_FAULT_DIR)
	python3 tests/faults/move_lef_pin.py $(HANDOFF_DIR)/mcs_top/mcs_top.lef $(CHECK_FAULT_DIR)/mcs_top_moved.lef 'HWDATA[5]'
	$(call expect_failure,abstract_pins_top,python3 flow/handoff/compare_lef_pins.py \
	  $(ABSTRACT_REFERENCE)/mcs_top_1.2_pins.tsv $(CHECK_FAULT_DIR)/mcs_top_moved.lef)
	python3 tests/faults/move_lef_pin.py $(HANDOFF_DIR)/mcs_tile/mcs_tile.lef $(CHECK_FAULT_DIR)/mcs_tile_moved.lef 'gnt_data[17]'
	$(call expect_failure,abstract_pins_tile,python3 flow/handoff/compare_lef_pins.py \
	  $(ABSTRACT_REFERENCE)/mcs_tile_1.2_link_pins.tsv $(CHECK_FAULT_DIR)/mcs_tile_moved.lef --pins $(TILE_LINK_PINS))
