# Top layout: shared settings

set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] .. common extract.tcl]
set stage_dir $::env(STAGE_DIR)
set common_dir [file normalize [file join [file dirname [info script]] .. common]]
file mkdir $stage_dir
set_thread_count $::env(THREADS)

# Read the cells of one corner, every threshold flavor the netlist may use
proc read_corner_cells {corner args} {
  global platform
  set lib_dir $platform/lib/NLDM
  foreach vt {R L SL} {
    read_liberty {*}$args $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  }
}

# Slow corner views alone, for the stages before the clock tree
proc read_slow_views {} {
  read_corner_cells SS
  read_liberty $::env(TILE_LIB)
}

# Slow and fast corner views, the tile's from its own timing views
proc read_corner_views {} {
  define_corners SS FF
  foreach corner {SS FF} {
    read_corner_cells $corner -corner $corner
    read_liberty -corner $corner [file join $::env(TILE_VIEWS) mcs_tile_$corner.lib]
  }
}

# Read the constraints of one mode in place of the last ones
# A later read_sdc keeps earlier case analysis and exceptions, so the test inputs
# and rst_n, which only the functional modes give exceptions, are freed first.
proc read_constraints {sdc_file} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  unset_path_exceptions -from [get_ports rst_n]
  read_sdc $sdc_file
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  puts "constraints: $sdc_file"
}

# Run the script that a tool keeps for this point of the flow, if it has one
proc stage_hook {name} {
  set variable [string toupper "HOOK_$name"]
  if {[info exists ::env($variable)] && $::env($variable) != ""} {
    puts "hook $name: $::env($variable)"
    uplevel #0 [list source $::env($variable)]
  }
}

# Floorplan figures in microns, kept in the database for the later stages
proc floorplan_value {name} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block "mcs_$name"]
  if {$property == "NULL"} {
    error "floorplan value $name is missing from the database"
  }
  return [$property getValue]
}

proc tile_box {t} {
  set inst [[ord::get_db_block] findInst u_tile$t]
  if {$inst == "NULL"} {
    error "instance u_tile$t not found"
  }
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc write_stage {name} {
  global stage_dir
  write_db $stage_dir/mcs_top.odb
  write_def $stage_dir/mcs_top.def
  puts "saved $name: $stage_dir/mcs_top.odb and .def"
}

# Route signals on M2 to M7 and the clock on M5 to M7, with most of M2 kept to the
# cells' pins. A third of M4 and M6 is held back in the center's band rows, so that
# the router lifts part of the merge's wiring into the nearly empty center above.
proc set_top_routing {} {
  set_routing_layers -signal M2-M7 -clock M5-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M2 0.8
  set center_band [list [floorplan_value center_x0] [floorplan_value band_bottom] \
    [floorplan_value center_x1] [floorplan_value band_top]]
  set_global_routing_region_adjustment $center_band -layer M4 -adjustment 0.35
  set_global_routing_region_adjustment $center_band -layer M6 -adjustment 0.35
  set_global_routing_region_adjustment $center_band -layer M2 -adjustment 0.9
}
