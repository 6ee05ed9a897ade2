# Tile clock tree

set flow_dir [file normalize [file dirname [info script]]/..]
read_db $::env(IN_DB)
source $flow_dir/common/kit.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Price clock wires as M5, where the tree's trunks will run
set_wire_rc -clock -layer M5

# Keep the clock gates small
# Each gate drives a cluster of 16 to 176 registers, which an x2 to x4 cell
# reaches at the leaf slew below. Larger and SLVT gates only add power, which
# every gate draws in every cycle at its clock pin.
set_dont_use {ICGx5* ICGx6p67DC* ICGx8DC* ICGx*_ASAP7_75t_SL}

# Build the tree from LVT buffers, through the clock gates
# Skew is bounded because the tile's port registers are held to 30 ps of
# the mean clock arrival, which the top's own tree then balances against.
# Leaves aim at 60 ps of slew at SS, about 43 ps at the typical corner where
# the limit is 60 ps. The default aim of 37.5 ps sized most gates as x5 to x8
# cells for 16 registers each, and the gates then drew a seventh of the tile.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 30 -max_slew 60
set_propagated_clock [all_clocks]

# Read the constraints again so that port delays follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Repair setup, then hold at the fast corner
# Hold is repaired to 10 ps because flat timing at the top reads hold inside
# a tile 4 to 6 ps worse than the tile's own timing, and the tile must keep
# 6 ps at the fast corner on extracted wires.
set hold_margin 10
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Save the tree
write_db $out_dir/mcs_tile.odb
write_def $out_dir/mcs_tile.def
write_sdc $out_dir/mcs_tile.sdc

# Report the tree and timing in the functional mode
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
report_clock_skew > $out_dir/clock_skew.rpt
report_clock_latency > $out_dir/clock_latency.rpt
estimate_parasitics -placement
source $flow_dir/tile/report.tcl
report_worst_slack -min -digits 1 >> $out_dir/summary.rpt
report_checks -path_delay min -group_path_count 5 -format end > $out_dir/hold.rpt
