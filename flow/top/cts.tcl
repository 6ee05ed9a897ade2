# Top clock tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
read_db $::env(IN_DB)
read_corner_views
read_constraints $::env(FUNC_SDC)
source $platform/setRC.tcl
set_top_routing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# Price the register trees' wires as M5, and estimates as extraction will price them
set_wire_rc -clock -layer M5
stage_hook estimates

set report [open $stage_dir/mcs_top_cts.rpt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

# Build the trunk to the tiles' clock pins and the taps of the top's registers
set register_nets [build_clock_trunk]
detailed_placement

# Give the trunk's long wires twice the spacing
create_ndr -name clock_trunk -spacing *2
foreach net {clock_root_net clock_sides clock_run_west clock_run_east clock_branch_west_net \
               clock_branch_east_net clock_pair0_net clock_pair1_net clock_pair2_net clock_pair3_net} {
  assign_ndr -ndr clock_trunk -net $net
}

# Build each group's register tree below its tap from LVT buffers, with no skew
# on purpose, since the taps are balanced against the tiles afterwards
set tree_options {}
stage_hook tree
clock_tree_synthesis -clk_nets $register_nets -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}$tree_options
set_propagated_clock [all_clocks]
stage_hook cts

# Read the constraints again so that port delays follow the tree
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# Delay the register taps until each group meets the tiles' clock, their own tree
# included, at both corners. This is judged on global routes, because the
# placement estimate prices the trunk's long wires about three times too slow.
global_route -congestion_iterations 30 -allow_congestion
set groups [clock_tap_groups]
say "clock balance on global routes"
balance_clock_trunk $groups -global_routing
say "clock tree cells held: [hold_clock_tree 1]"
detailed_placement

# Repair slew and load with the test inputs free, on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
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

# Repair hold in scan shift as well
read_constraints $::env(SHIFT_SDC)
repair_timing -hold -hold_margin 10

# Repair setup again where hold cells took it
read_constraints $::env(FUNC_SDC)
repair_timing -setup
unbuffer_clamp_inputs
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

write_stage cts
write_sdc $stage_dir/mcs_top.sdc

# Report the tree and the hops in the functional mode
source [file join [file dirname [info script]] hop_timing.tcl]
estimate_parasitics -global_routing
say ""
say "clock balance after repair"
report_clock_balance $groups
hop_table "SS and FF, wires estimated from global routing" 1
hop_paths cts
close $report
report_clock_latency -include_internal_latency > $stage_dir/clock_latency.rpt
report_clock_skew -include_internal_latency > $stage_dir/clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
