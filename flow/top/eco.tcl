# Top ECO on the routed database

source [file join [file dirname [info script]] common.tcl]
read_db $::env(IN_DB)
read_corner_views
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
source $platform/setRC.tcl
stage_hook estimates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
set_top_routing
set block [ord::get_db_block]

set setup_target [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10.0}]
set hold_target [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10.0}]
# Slew keeps 10% of the cells' limit of 320 ps in hand. Global routes priced one net of
# the band at 250 ps that read 318 ps extracted here and 321 ps at sign-off.
set slew_limit 320.0
set slew_margin 0.10
set slew_buffer BUFx6f_ASAP7_75t_L
set max_rounds 3

set report [open $stage_dir/mcs_top_eco.rpt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

# Worst slack in ps: setup in the functional mode, hold with the test inputs free
# and in scan shift, which is what the route stage repaired against
proc eco_slacks {} {
  read_constraints $::env(FUNC_SDC)
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_func [expr {[sta::worst_slack_cmd min] * 1e12}]
  read_constraints $::env(LAYOUT_SDC)
  set hold_free [expr {[sta::worst_slack_cmd min] * 1e12}]
  read_constraints $::env(SHIFT_SDC)
  set hold_shift [expr {[sta::worst_slack_cmd min] * 1e12}]
  read_constraints $::env(FUNC_SDC)
  return [list $setup [expr {min($hold_func, $hold_free, $hold_shift)}]]
}

# Input pins whose slew comes within the margin of the limit, with the test inputs free
proc slew_pins {} {
  global slew_limit slew_margin
  read_constraints $::env(LAYOUT_SDC)
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] == "input" \
          && [get_property $pin slew_max] > (1.0 - $slew_margin) * $slew_limit} {
      set name [get_full_name $pin]
      # A clamp's input stays on the switched tile's net, with no buffer ahead of it
      if {[string match u_clamp_* $name]} {
        say [format "  slew: %s reads %.1f ps, and a clamp input gets no buffer" $name [get_property $pin slew_max]]
        continue
      }
      lappend pins $name
    }
  }
  read_constraints $::env(FUNC_SDC)
  return $pins
}

# Put a buffer halfway between the pin and its net's driver, which halves the wire
# that the slow edge crosses
proc split_slow_net {pin_name} {
  global slew_buffer block
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  set drivers {}
  foreach other [$net getITerms] {
    if {[$other getIoType] == "OUTPUT"} {
      lappend drivers [$other getBBox]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] == "INPUT"} {
      lappend drivers [$port getBBox]
    }
  }
  if {[llength $drivers] != 1} {
    error "$pin_name: its net [$net getName] has [llength $drivers] drivers"
  }
  set load_box [$iterm getBBox]
  set driver_box [lindex $drivers 0]
  set x [ord::dbu_to_microns [expr {([$load_box xMin] + [$load_box xMax] + [$driver_box xMin] + [$driver_box xMax]) / 4}]]
  set y [ord::dbu_to_microns [expr {([$load_box yMin] + [$load_box yMax] + [$driver_box yMin] + [$driver_box yMax]) / 4}]]
  set name [regsub -all {[^A-Za-z0-9_]} $pin_name _]
  insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $slew_buffer -location [list $x $y] \
    -buffer_name eco_slew_$name -net_name eco_slew_net_$name
  say [format "  slew: %s split at (%.1f, %.1f)" $pin_name $x $y]
}

# One round: repair, legalize the changed cells, take the changed nets' wires off and
# route them again. Returns the number of cells changed.
proc eco_round {round setup_before hold_before slow_pins} {
  global block setup_target hold_target stage_dir
  # Note each cell's master and place, and each net's pins
  array set master_before {}
  array set place_before {}
  array set status_before {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_before($name) [[$inst getMaster] getName]
    set place_before($name) [$inst getLocation]
    set status_before($name) [$inst getPlacementStatus]
  }
  array set pins_before {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      set pins_before([$net getName]) [lsort $pins]
    }
  }

  # Repair on the extracted wires, with global routes kept for the nets that change
  global_route -start_incremental
  foreach pin $slow_pins {
    split_slow_net $pin
  }
  if {$setup_before < $setup_target || $hold_before < $hold_target} {
    read_constraints $::env(FUNC_SDC)
    repair_timing -setup -setup_margin $setup_target
    read_constraints $::env(LAYOUT_SDC)
    repair_timing -hold -hold_margin $hold_target
    read_constraints $::env(SHIFT_SDC)
    repair_timing -hold -hold_margin $hold_target
    read_constraints $::env(FUNC_SDC)
    repair_timing -setup -setup_margin $setup_target
  }
  unbuffer_clamp_inputs

  # Legalize only the new and resized cells: lock the others around the legalizer
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) == [[$inst getMaster] getName] \
          && $status_before($name) == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every net whose pins were added, removed, resized or moved
  array set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)] || $master_before($name) != [[$inst getMaster] getName] \
          || $place_before($name) != [$inst getLocation]} {
      set changed($name) 1
    }
  }
  set rewired 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    set touched 0
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      lappend pins $name/[[$iterm getMTerm] getName]
      if {[info exists changed($name)]} {
        set touched 1
      }
    }
    set name [$net getName]
    if {!$touched && [info exists pins_before($name)] && $pins_before($name) == [lsort $pins]} {
      continue
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  say "round $round: [array size changed] cells added, resized or moved; $rewired nets lose their wires"
  global_route -end_incremental
  if {[array size changed] == 0 && $rewired == 0} {
    return 0
  }

  # Route the changed nets in detail
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $stage_dir/eco_drc_$round.rpt -verbose 1
  global_connect
  return [array size changed]
}

# Repair in rounds until nothing misses, each round on the last round's wires extracted.
# Cells that a round leaves as they were keep their places and wires.
for {set round 1} {1} {incr round} {
  extract_for_timing
  lassign [eco_slacks] setup hold
  set slow_pins [slew_pins]
  say [format "round %d, extracted: worst setup %.1f ps (target %.1f), worst hold %.1f ps (target %.1f), %d pins within %.0f%% of the slew limit" \
    $round $setup $setup_target $hold $hold_target [llength $slow_pins] [expr {100 * $slew_margin}]]
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
    > $stage_dir/setup_$round.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
    > $stage_dir/hold_$round.rpt
  if {$setup >= $setup_target && $hold >= $hold_target && [llength $slow_pins] == 0} {
    say "round $round: nothing misses its target"
    break
  }
  if {$round > $max_rounds} {
    say "round $round: still missing after $max_rounds rounds; the last database is kept"
    break
  }
  if {[eco_round $round $setup $hold $slow_pins] == 0} {
    say "round $round: the repair changed nothing"
    break
  }
}
check_antennas -report_file $stage_dir/antenna.rpt
write_stage eco
close $report
