# Top placement

source [file join [file dirname [info script]] common.tcl]
source $common_dir/scan_swap.tcl
source $common_dir/scan_stitch.tcl
source [file join [file dirname [info script]] scan_chains.tcl]
read_db $::env(FLOORPLAN_DB)
read_slow_views
source $platform/setRC.tcl
set block [ord::get_db_block]

# Route the top on M2 to M7 with the platform's adjustment of 0.25
set_top_routing

# Keep repair to the platform's cells, and out of SLVT, whose share synthesis sets
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# Swap the top's flip-flops for scan flip-flops
# The reset synchronizer's flip-flops have an asynchronous clear and no scan twin, so they stay.
swap_scan_flops scan_en
global_connect

# Buffer every port, with the test inputs free so that buffer_ports reaches them too
read_constraints $::env(LAYOUT_SDC)
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Buffer the ports that buffer_ports passes over, such as inputs under case analysis.
# The clock port gets its buffer from the clock tree, and a port that the netlist
# leaves unread gets none.
set clock_ports [get_full_name [get_property [get_clocks -quiet *] sources]]
set mended {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] in $clock_ports} {
    continue
  }
  set top_cells 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      incr top_cells
    }
  }
  if {$top_cells == 0 && [llength [$net getITerms]] > 0} {
    set name [regsub -all {[\[\]]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_buffer_$name -net_name port_net_$name
    lappend mended [$bterm getName]
  }
}
puts "ports buffered apart from buffer_ports: [llength $mended] ([lrange $mended 0 5] ...)"

source [file join [file dirname [info script]] regions.tcl]

# Place the top's cells around the fixed tiles, timed in the functional mode
read_constraints $::env(FUNC_SDC)
global_placement -timing_driven -routability_driven -density 0.6

source [file join [file dirname [info script]] link_columns.tcl]

# Stitch the top's four chains by location on scan ports 32 to 35
stitch_top_chains scan_in scan_out 4 32 BUFx2_ASAP7_75t_R

# Buffer the chain inputs, which the stitch joins straight to a flip-flop
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
foreach port {32 33 34 35} {
  set bterm [$block findBTerm "scan_in\[$port\]"]
  set x [ord::dbu_to_microns [[$bterm getBBox] xMin]]
  set y [expr {$core_top - 0.54}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
    -buffer_name port_buffer_scan_in_$port -net_name port_net_scan_in_$port
}

# Keep every repair off the nets from a switched tile to its clamps, and off the clamps themselves.
# A buffer there would be an always-on cell with a floating input while VDD_SW is off, and a
# remapped clamp could no longer be found by name; buffers go after the clamp instead.
set switched_nets {}
foreach tile {u_tile4 u_tile5 u_tile6 u_tile7} {
  foreach pin [get_pins -of_objects [get_cells $tile] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend switched_nets $net
    }
  }
}
set clamp_cells [get_cells -quiet {u_clamp_up* u_clamp_scan* u_clamp_link* u_clamp_req*}]
puts "clamps kept: [llength $switched_nets] nets out of tiles 4 to 7, [llength $clamp_cells] clamp cells"
if {[llength $switched_nets] == 0 || [llength $clamp_cells] == 0} {
  error "no switched tile nets or clamp cells found"
}
set_dont_touch $switched_nets
set_dont_touch $clamp_cells

# Repair slew and load with the test inputs free, so that scan_en gets a buffer tree
read_constraints $::env(LAYOUT_SDC)
estimate_parasitics -placement
repair_design

# Repair setup at the slow corner in the functional mode
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
repair_timing -setup
unbuffer_clamp_inputs

# Legalize
detailed_placement
check_placement -verbose

# Join the supply pins of the cells added here
global_connect

write_stage place

source [file join [file dirname [info script]] report_place.tcl]
