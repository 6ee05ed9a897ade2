# Top routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] band_tracks.tcl]
source [file join [file dirname [info script]] hop_timing.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
read_db $::env(IN_DB)
read_corner_views
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
source $platform/setRC.tcl
stage_hook estimates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

set_top_routing

set report [open $stage_dir/mcs_top_route.rpt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

# Repair setup in the functional mode, then hold with the test inputs free and in
# scan shift, then setup again where hold cells took it
proc repair_rounds {setup_margin} {
  read_constraints $::env(FUNC_SDC)
  repair_timing -setup -setup_margin $setup_margin
  read_constraints $::env(LAYOUT_SDC)
  repair_timing -hold -hold_margin 10
  read_constraints $::env(SHIFT_SDC)
  repair_timing -hold -hold_margin 10
  read_constraints $::env(FUNC_SDC)
  repair_timing -setup -setup_margin $setup_margin
  unbuffer_clamp_inputs
}

# Give the hops of the far pair nodes their layers
stage_hook route

# Route globally and measure the band
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $stage_dir/congestion.rpt
report_band_tracks

# Balance the register taps again on these global routes
estimate_parasitics -global_routing
global_route -start_incremental
set groups [clock_tap_groups]
hold_clock_tree 0
say ""
say "clock balance on global routes"
balance_clock_trunk $groups -global_routing
hold_clock_tree 1

# Repair slew and load on the global routes with the test inputs free
read_constraints $::env(LAYOUT_SDC)
repair_design

# Repair setup in the functional mode with 40 ps in hand, and hold, on global routes
# that are routed again after each round. The far hops have read up to 30 ps slower
# extracted than on the global routes before detailed routing, and the nets that a
# round changes can take other routes than the round assumed, so a further round
# follows while setup holds less than half the margin.
set setup_margin 40
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1} {
    global_route -start_incremental
  }
  repair_rounds $setup_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  read_constraints $::env(FUNC_SDC)
  set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  say [format "repair round %d: worst setup slack on the new global routes %.1f ps" $round $worst_setup]
  if {$worst_setup >= $setup_margin / 2.0} {
    break
  }
}
check_placement -verbose

# Route in detail on M2 to M7
# ASAP7's technology has no antenna rules, so the router has none to repair.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $stage_dir/route_drc.rpt -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

write_stage route

# Report the clock and the hops on the global routes of the repaired design
estimate_parasitics -global_routing
say ""
say "clock balance after repair, on global routes"
report_clock_balance $groups
hop_table "SS and FF, wires estimated from global routing after repair" 1
close $report
