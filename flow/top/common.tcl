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
# A later read_sdc keeps earlier case analysis and exceptions, so every port that a
# mode holds by case analysis, and the exceptions from rst_n, are freed first.
proc read_constraints {sdc_file} {
  unset_case_analysis [get_ports {scan_en scan_mode scan_clamp rst_n}]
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

# The nets out of tiles 4 to 7, found from the tiles' output pins
proc switched_output_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach t {4 5 6 7} {
    foreach iterm [[$block findInst u_tile$t] getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$iterm getIoType] == "OUTPUT" && [$net getSigType] == "SIGNAL"} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Take out every buffer that repair put between a switched tile's output and its clamp,
# then hold the nets again. Setup repair rebuffers such a net despite the hold, and the
# buffer would be an always-on cell with a floating input while VDD_SW is off. The
# repair's own buffer removal refuses these buffers, since the nets are held, so each
# is bypassed in the database: its loads move to its input net and it is deleted.
# Any load there other than a clamp or a buffer is an error. Returns the number removed.
proc unbuffer_clamp_inputs {} {
  set removed 0
  foreach net [switched_output_nets] {
    set again 1
    while {$again} {
      set again 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] != "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[string match u_clamp_* $name]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master]} {
          error "$name ($master) loads switched tile net [$net getName] ahead of its clamp"
        }
        bypass_buffer $inst $net
        incr removed
        set again 1
        break
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] == "INPUT" && ![string match u_clamp_* [[$iterm getInst] getName]]} {
        error "[[$iterm getInst] getName] still loads switched tile net [$net getName]"
      }
    }
    set_dont_touch [get_nets [$net getName]]
  }
  puts "clamp inputs: $removed buffers removed ahead of the clamps"
  return $removed
}

# Move a buffer's loads to its input net and delete the buffer and its output net
proc bypass_buffer {inst in_net} {
  set out_net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      set out_net [$iterm getNet]
    }
  }
  # The held nets and clamps refuse new connections: lift the hold for the move only
  set net_held [$in_net isDoNotTouch]
  $in_net setDoNotTouch 0
  $inst setDoNotTouch 0
  if {$out_net != "NULL"} {
    if {[llength [$out_net getBTerms]] > 0} {
      error "buffer [$inst getName] drives a port, so it cannot be bypassed"
    }
    $out_net setDoNotTouch 0
    foreach iterm [$out_net getITerms] {
      set load [$iterm getInst]
      if {$load != $inst} {
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $in_net
        $load setDoNotTouch $held
      }
    }
  }
  odb::dbInst_destroy $inst
  $in_net setDoNotTouch $net_held
  if {$out_net != "NULL" && [llength [$out_net getITerms]] == 0} {
    odb::dbNet_destroy $out_net
  }
}
