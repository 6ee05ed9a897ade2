# Tile floorplan

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/kit.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/common/scan_swap.tcl
set out_dir $::env(OUT_DIR)

# Read the netlist and constraints
read_verilog $::env(NETLIST)
link_design mcs_tile
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Measure the cell area as it will be with scan flip-flops
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set twin_area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# Size the core for 54% of routed cells and taps
# The growth of repair, tree and taps is taken from a routed run, not from the
# plan. The routed tile of 15,934 cells held 2,214.6 um2 of cells and 22.5 um2
# of taps against 2,052.1 um2 in its scan netlist, a factor of 1.090, and the
# planned 1.15 had left it at 50.9%.
set routed_growth 1.090
set target_utilization 0.54
set site_name asap7sc7p5t
set site [[lindex [$db getLibs] 0] findSite $site_name]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $scan_growth) * $routed_growth / $target_utilization}]

# Keep release 1.2's core of 208 rows of 1297 sites, which this sizing gave
# then, so that the block's outline, channels and link pins stay as they are.
# The sizing above is still reported against it.
set rows 208
set sites 1297

# Keep four rows between core and die for the pins
set margin [expr {4 * $row_height}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.1f um2, scan growth %.1f um2, core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um, routed utilization expected %.1f%%" \
  $cell_area $scan_growth $core_width $core_height $rows $sites $die_width $die_height \
  [expr {100.0 * ($cell_area + $scan_growth) * $routed_growth / ($core_width * $core_height)}]]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Lay tracks and routing layers
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Place well taps
# The distance keeps every cell within sign-off's 30 um of a tap on both wells.
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Build the power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Place the link pins by lane on the north edge, lane 0 west
set lane_count [llength [get_ports req_valid*]]
set lane_width [expr {$die_width / $lane_count}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  place_pin_row [link_lane_pins $lane] M5 north \
    [expr {$lane * $lane_width + 0.2}] [expr {($lane + 1) * $lane_width - 0.2}]
}

# Spread the loop pins on the south edge in output order, control pins mid-edge
set output_count [llength [get_ports up_valid*]]
set weight_width [expr {[llength [get_ports up_weight*]] / $output_count}]
set control_pins {}
foreach pattern {tile_id* slot_start slot_offset* rst_n sclk scan_en scan_in* scan_out*} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  lappend control_pins {*}[lsort -dictionary $names]
}
set slot_width [expr {$die_width / ($output_count + 1)}]
for {set slot 0} {$slot <= $output_count} {incr slot} {
  if {$slot == $output_count / 2} {
    set pins $control_pins
  } else {
    set output [expr {$slot < $output_count / 2 ? $slot : $slot - 1}]
    set pins [list "up_valid\[$output\]"]
    for {set bit 0} {$bit < $weight_width} {incr bit} {
      lappend pins "up_weight\[[expr {$weight_width * $output + $bit}]\]"
    }
    lappend pins "up_wrap\[$output\]" "down_won\[$output\]"
  }
  place_pin_row $pins M5 south [expr {$slot * $slot_width + 0.2}] [expr {($slot + 1) * $slot_width - 0.2}]
}

# Save the floorplan
file mkdir $out_dir
write_db $out_dir/mcs_tile.odb
write_def $out_dir/mcs_tile.def
