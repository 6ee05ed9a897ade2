# Top routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] band_tracks.tcl]
source [file join [file dirname [info script]] hop_timing.tcl]
read_db $::env(IN_DB)
read_corner_views
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# Route signals on M2 to M7, with most of M2 kept to the cells' pins, and the
# clock on M5 to M7. M8 and M9 carry the grid alone.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.8

set report [open $stage_dir/mcs_top_route.rpt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

# Give the hops of the far pair nodes their layers
stage_hook route

# Route globally and measure the band
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $stage_dir/congestion.rpt
report_band_tracks

# Repair slew and load on the global routes with the test inputs free
estimate_parasitics -global_routing
global_route -start_incremental
read_constraints $::env(LAYOUT_SDC)
repair_design

# Repair setup in the functional mode
read_constraints $::env(FUNC_SDC)
repair_timing -setup

# Repair hold with the test inputs free, then in scan shift, where rst_n
# reaches the reset synchronizer with a removal check
read_constraints $::env(LAYOUT_SDC)
repair_timing -hold -hold_margin 10
read_constraints $::env(SHIFT_SDC)
repair_timing -hold -hold_margin 10

# Repair setup again where hold cells took it, and legalize
read_constraints $::env(FUNC_SDC)
repair_timing -setup
detailed_placement
global_route -end_incremental
check_placement -verbose

# Route in detail on M2 to M7
# ASAP7's technology has no antenna rules, so the router has none to repair.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $stage_dir/route_drc.rpt -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

write_stage route

# Report the hops on the global routes of the repaired design
estimate_parasitics -global_routing
hop_table "SS and FF, wires estimated from global routing after repair" 1
close $report
