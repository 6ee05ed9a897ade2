# Top clock tree

source [file join [file dirname [info script]] common.tcl]
read_db $::env(IN_DB)
read_corner_views
read_constraints $::env(FUNC_SDC)
source $platform/setRC.tcl
# Keep the clock's east-west wires to M6, so that the trunk along the band is
# priced on the layer it is routed on
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.8
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# Price clock wires as M5, where the trunk along the band will run
set_wire_rc -clock -layer M5

# Build the tree from LVT buffers
# The tile's clock pin is a sink with the insertion delay of its timing view
# (max_clock_tree_path), so the builder reaches each tile pin earlier than the
# center's registers by the tile's own tree.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 30
set_propagated_clock [all_clocks]
stage_hook cts

# Read the constraints again so that port delays follow the tree
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement

# Repair slew and load with the test inputs free
read_constraints $::env(LAYOUT_SDC)
repair_design

# Repair setup in the functional mode, at the slow corner
read_constraints $::env(FUNC_SDC)
repair_timing -setup

# Repair hold with the test inputs free, so that shift paths are repaired too
# Hold keeps 10 ps in hand for the gap between the tile's timing view and
# flat timing of the tile in place.
read_constraints $::env(LAYOUT_SDC)
repair_timing -hold -hold_margin 10

# Repair hold in scan shift as well, where rst_n reaches the reset synchronizer
# with a removal check
read_constraints $::env(SHIFT_SDC)
repair_timing -hold -hold_margin 10

# Repair setup again where hold cells took it
read_constraints $::env(FUNC_SDC)
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

write_stage cts
write_sdc $stage_dir/mcs_top.sdc

# Report the tree and the hops in the functional mode
set report [open $stage_dir/mcs_top_cts.rpt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
source [file join [file dirname [info script]] hop_timing.tcl]
estimate_parasitics -placement
hop_table "SS and FF, wires estimated from placement" 1
hop_paths cts
close $report
report_clock_latency -include_internal_latency > $stage_dir/clock_latency.rpt
report_clock_skew -include_internal_latency > $stage_dir/clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
