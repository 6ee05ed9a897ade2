# Top ECO on the routed database: the last timing violations on extracted wires
#
# Reads the routed top, extracts it, and repairs what still misses setup at SS in the
# functional mode or hold at FF with the test inputs free and in scan shift. Cells that
# the repair leaves as they were are locked while the new and resized cells are
# legalized, and only the nets whose pins were added, resized or moved lose their
# wires before the router routes them again. With nothing to repair, the routed
# database passes through unchanged.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hop_timing.tcl]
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

extract_for_timing
lassign [eco_slacks] setup_before hold_before
say [format "before the ECO, extracted: worst setup %.1f ps (target %.1f), worst hold %.1f ps (target %.1f)" \
  $setup_before $setup_target $hold_before $hold_target]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
  > $stage_dir/setup_before.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
  > $stage_dir/hold_before.rpt

if {$setup_before >= $setup_target && $hold_before >= $hold_target} {
  say "no endpoint misses its target: the routed database passes through unchanged"
  write_stage eco
  close $report
  return
}

# Note each cell's master and place, and each net's pins, before the repair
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
read_constraints $::env(FUNC_SDC)
repair_timing -setup -setup_margin $setup_target
read_constraints $::env(LAYOUT_SDC)
repair_timing -hold -hold_margin $hold_target
read_constraints $::env(SHIFT_SDC)
repair_timing -hold -hold_margin $hold_target
read_constraints $::env(FUNC_SDC)
repair_timing -setup -setup_margin $setup_target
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
say "ECO: [array size changed] cells added, resized or moved; $rewired nets lose their wires"
global_route -end_incremental

# Route the changed nets in detail
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $stage_dir/eco_drc.rpt -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt
global_connect

write_stage eco

extract_for_timing
lassign [eco_slacks] setup_after hold_after
say [format "after the ECO, extracted: worst setup %.1f ps, worst hold %.1f ps" $setup_after $hold_after]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
  > $stage_dir/setup_after.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
  > $stage_dir/hold_after.rpt
close $report
