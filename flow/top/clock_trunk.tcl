# Top clock trunk

# Return the midpoint of the early and late rising arrival at a pin in one scene
proc clock_arrival {pin scene} {
  sta::with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrives at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_slew {pin} {
  return [expr {([get_property $pin slew_min_rise] + [get_property $pin slew_max_rise]) / 2.0}]
}

# Read the tile's clock tree delay against its pin's slew from a timing view
proc clock_tree_table {lib_file kind} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set pin_at [string first {pin("sclk")} $text]
  if {$pin_at < 0} {
    error "$lib_file has no pin sclk"
  }
  set kind_at [string first "timing_type : $kind;" $text $pin_at]
  if {$kind_at < 0} {
    error "$lib_file gives sclk no $kind"
  }
  if {![regexp -start $kind_at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "cannot read the $kind table of sclk in $lib_file"
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
  if {![regexp $pattern $text -> index]} {
    error "cannot read template $template in $lib_file"
  }
  set slews [split [string map {" " ""} $index] ,]
  set delays [split [string map {" " ""} $values] ,]
  if {[llength $slews] != [llength $delays]} {
    error "the $kind table of sclk in $lib_file does not match its template"
  }
  return [list $slews $delays]
}

proc interpolate {table slew} {
  lassign $table slews delays
  set last [expr {[llength $slews] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
  set s0 [lindex $slews $i]
  set s1 [lindex $slews [expr {$i + 1}]]
  set d0 [lindex $delays $i]
  set d1 [lindex $delays [expr {$i + 1}]]
  return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

# Return the tile's own clock tree delay at a pin's slew, the midpoint of its early and late tables
proc tile_tree_delay {corner slew} {
  set lib_file [file join $::env(TILE_VIEWS) mcs_tile_$corner.lib]
  if {![info exists ::tile_tree_tables($corner)]} {
    set ::tile_tree_tables($corner) [list [clock_tree_table $lib_file min_clock_tree_path] \
      [clock_tree_table $lib_file max_clock_tree_path]]
  }
  lassign $::tile_tree_tables($corner) early late
  return [expr {([interpolate $early $slew] + [interpolate $late $slew]) / 2.0}]
}

# Insert one buffer of the trunk at a place, with exactly the given names. A net
# must not share an instance's name, or a SPEF's nodes of the net (NET:N) read as
# that instance's pins.
proc trunk_buffer {cell loads x y name net_name} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name $net_name]
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  $db_inst rename $name
  set net [[$db_inst findITerm Y] getNet]
  $net rename $net_name
  $net setSigType CLOCK
  return [get_pins $name/A]
}

# Build the trunk from the clock port to the tiles' clock pins, with taps for the
# top's registers
#
# The trunk is a binary tree in the band, alike on every branch. A root buffer under
# the clock port drives the split under the center, which drives one repeater on each
# side. Each repeater drives a branch buffer midway between the two pairs of tiles of
# its side, each branch buffer a pair buffer midway between the clock pins of a pair,
# and each pair buffer one leaf buffer right under each clock pin, so every tile pin
# is the same distance and number of cells from the split.
#
# The top's registers are taken in six groups by place, each on a tap beside a pair
# buffer: those over the span of each pair of tiles, among them the pair node, and
# the center's west and east halves on the taps of the two inner pairs. The tree
# builder makes each group's tree, and balance_clock_trunk delays each tap until its
# group meets the tiles' own tree. Since every group then has the trunk's wires in
# its path as the tiles do, the balance holds at both corners.
proc build_clock_trunk {} {
  set block [ord::get_db_block]
  set row_height 0.27
  set trunk_y [expr {[floorplan_value band_bottom] + 40 * $row_height}]
  set trunk_cell BUFx12f_ASAP7_75t_L
  set leaf_cell BUFx8_ASAP7_75t_L
  set tap_cell BUFx8_ASAP7_75t_L

  # Find the tiles' clock pins and the top's register clock pins
  set register_pins {}
  foreach pin [get_pins -of_objects [get_nets sclk]] {
    if {[get_property $pin direction] != "input"} {
      continue
    }
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      if {![regexp {^u_tile([0-7])/sclk$} [get_full_name $pin] -> t]} {
        error "unexpected block pin [get_full_name $pin] on sclk"
      }
      set box [[$inst findITerm sclk] getBBox]
      set tile_pin($t) $pin
      set pin_x($t) [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    } else {
      set box [$inst getBBox]
      lappend register_pins [list $pin [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
    }
  }
  for {set t 0} {$t < 8} {incr t} {
    if {![info exists tile_pin($t)]} {
      error "u_tile$t/sclk is not on the clock net"
    }
  }
  set port_box [[$block findBTerm sclk] getBBox]
  set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set root_y [expr {[floorplan_value strip_top] - $row_height}]

  # Lay the trunk's places from the pins inward
  for {set pair 0} {$pair < 4} {incr pair} {
    set pair_x($pair) [expr {($pin_x([expr {2 * $pair}]) + $pin_x([expr {2 * $pair + 1}])) / 2.0}]
  }
  set branch_x(west) [expr {($pair_x(0) + $pair_x(1)) / 2.0}]
  set branch_x(east) [expr {($pair_x(2) + $pair_x(3)) / 2.0}]
  set split_x [expr {($branch_x(west) + $branch_x(east)) / 2.0}]
  foreach side {west east} {
    set repeater_x($side) [expr {($split_x + $branch_x($side)) / 2.0}]
  }

  # Group the registers: the center by halves, the rest by the pair of tiles over them
  set groups {pair0 pair1 pair2 pair3 center_west center_east}
  foreach group $groups {
    set group_pins($group) {}
  }
  set center_x0 [floorplan_value center_x0]
  set center_x1 [floorplan_value center_x1]
  set channel [floorplan_value channel_width]
  foreach entry $register_pins {
    lassign $entry pin x
    if {$x >= $center_x0 && $x <= $center_x1} {
      set group [expr {$x < $split_x ? "center_west" : "center_east"}]
    } elseif {$x < $center_x0} {
      set group [expr {$x < [lindex [tile_box 1] 2] + $channel / 2.0 ? "pair0" : "pair1"}]
    } else {
      set group [expr {$x < [lindex [tile_box 6] 0] - $channel / 2.0 ? "pair2" : "pair3"}]
    }
    lappend group_pins($group) $pin
  }
  set tap_pair(center_west) 1
  set tap_pair(center_east) 2
  for {set pair 0} {$pair < 4} {incr pair} {
    set tap_pair(pair$pair) $pair
  }

  # Insert a leaf buffer under each tile's clock pin, and for each pair of tiles a
  # buffer driving both leaves and the taps of its registers
  set taps {}
  for {set t 0} {$t < 8} {incr t} {
    set leaf($t) [trunk_buffer $leaf_cell $tile_pin($t) $pin_x($t) $trunk_y clock_leaf$t clock_tile$t]
  }
  for {set pair 0} {$pair < 4} {incr pair} {
    set loads [list $leaf([expr {2 * $pair}]) $leaf([expr {2 * $pair + 1}])]
    set tap_y [expr {$trunk_y + $row_height}]
    foreach group $groups {
      if {$tap_pair($group) != $pair || [llength $group_pins($group)] == 0} {
        continue
      }
      lappend loads [trunk_buffer $tap_cell $group_pins($group) $pair_x($pair) $tap_y \
        clock_tap_$group clock_registers_$group]
      lappend taps $group
      set tap_y [expr {$tap_y + $row_height}]
    }
    set pair_pin($pair) [trunk_buffer $trunk_cell $loads $pair_x($pair) $trunk_y clock_pair$pair clock_pair${pair}_net]
  }

  # Insert the branch buffers and the repeaters of each side
  foreach side {west east} pairs {{0 1} {2 3}} {
    set branch [trunk_buffer $trunk_cell [list $pair_pin([lindex $pairs 0]) $pair_pin([lindex $pairs 1])] \
      $branch_x($side) $trunk_y clock_branch_$side clock_branch_${side}_net]
    set repeater($side) [trunk_buffer $trunk_cell $branch $repeater_x($side) $trunk_y \
      clock_repeater_$side clock_run_$side]
  }

  # Insert the split, driven from a root buffer under the clock port
  set split [trunk_buffer $trunk_cell [list $repeater(west) $repeater(east)] $split_x $trunk_y \
    clock_split clock_sides]
  trunk_buffer $trunk_cell $split $port_x $root_y clock_root clock_root_net

  puts [format "clock trunk: root at %.2f %.2f, split at %.2f, repeaters at %.2f and %.2f, branches at %.2f and %.2f" \
    $port_x $root_y $split_x $repeater_x(west) $repeater_x(east) $branch_x(west) $branch_x(east)]
  puts [format "clock trunk: pairs at %.2f %.2f %.2f %.2f, leaves under the tile pins, all at y %.2f" \
    $pair_x(0) $pair_x(1) $pair_x(2) $pair_x(3) $trunk_y]
  foreach group $taps {
    puts "clock trunk: [llength $group_pins($group)] register clock pins on the tap of $group"
  }
  return [lmap group $taps {string cat clock_registers_ $group}]
}

# Return the clock pins of the top's registers at either end of the tiles' hops
proc hop_register_pins {} {
  set clock_pins {}
  for {set t 0} {$t < 8} {incr t} {
    foreach pin_end [concat [get_fanout -flat -endpoints_only -from [get_pins u_tile$t/up_*]] \
                      [get_fanin -flat -startpoints_only -to [get_pins u_tile$t/down_won*]]] {
      set clock_pin [get_pins -quiet -of_objects [$pin_end instance] -filter "is_register_clock == 1"]
      if {[llength $clock_pin] == 1} {
        lappend clock_pins [get_full_name $clock_pin]
      }
    }
  }
  if {[llength $clock_pins] == 0} {
    error "the tiles' hops meet no register of the top"
  }
  return [lsort -unique $clock_pins]
}

# Return the register clock pins below a cell of the clock tree
proc clock_sinks {inst_name} {
  set sinks {}
  set net [[[ord::get_db_block] findInst $inst_name] findITerm Y]
  foreach iterm [[$net getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend sinks {*}[clock_sinks [$inst getName]]
    } else {
      lappend sinks [get_full_name [sta::db_to_sta_pin $iterm]]
    }
  }
  return $sinks
}

# Return, for each register tap, the clock pins that set its aim: those of its
# registers at the ends of the tiles' hops, else all of its registers
proc clock_tap_groups {} {
  set hop_pins [hop_register_pins]
  set groups [dict create]
  foreach group {pair0 pair1 pair2 pair3 center_west center_east} {
    if {[llength [get_cells -quiet clock_tap_$group]] == 0} {
      continue
    }
    set sinks [lsort -unique [clock_sinks clock_tap_$group]]
    set aim {}
    foreach pin $sinks {
      if {[lsearch -sorted $hop_pins $pin] >= 0} {
        lappend aim $pin
      }
    }
    if {[llength $aim] == 0} {
      set aim $sinks
    }
    dict set groups $group [get_pins $aim]
  }
  return $groups
}

# Return the mean clock latency of the tiles in one scene, their own tree included
proc tile_clock_latency {scene} {
  set total 0.0
  for {set t 0} {$t < 8} {incr t} {
    set pin [get_pins u_tile$t/sclk]
    set total [expr {$total + [clock_arrival $pin $scene] + [tile_tree_delay $scene [clock_slew $pin]]}]
  }
  return [expr {$total / 8.0}]
}

# Return how far the tiles' clock lies from the middle of the given registers'
# latencies in each scene; positive where the tiles are later
proc clock_offsets {pins} {
  set offsets [dict create]
  foreach scene {SS FF} {
    set values [lmap pin $pins {clock_arrival $pin $scene}]
    set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    dict set offsets $scene [expr {[tile_clock_latency $scene] - $middle}]
  }
  return $offsets
}

proc clock_miss {offsets} {
  return [expr {max(abs([dict get $offsets SS]), abs([dict get $offsets FF]))}]
}

# Pad a register tap with buffers at its input until the tiles meet the middle of
# the given registers as nearly as they can at both corners
proc pad_clock_branch {head name pins parasitics} {
  set cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
  set count [llength [get_cells -quiet ${name}_*]]
  if {$count > 0} {
    set head ${name}_$count
  }
  lassign [[[ord::get_db_block] findInst $head] getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set offsets [clock_offsets $pins]

  # Add buffers while each brings the miss down; the last one stays on trial
  set on_trial 0
  while {$count < 16 && !$on_trial} {
    incr count
    trunk_buffer BUFx4_ASAP7_75t_L [get_pins $head/A] $x $y ${name}_$count ${name}_net$count
    set head ${name}_$count
    estimate_parasitics $parasitics
    set trial [clock_offsets $pins]
    if {[clock_miss $trial] >= [clock_miss $offsets]} {
      set on_trial 1
    } else {
      set offsets $trial
    }
  }

  # Size the last buffer, or take it out if no size helps
  set best [clock_miss $offsets]
  set best_cell [expr {$on_trial ? "" : "BUFx4_ASAP7_75t_L"}]
  foreach cell $cells {
    replace_cell [get_cells $head] $cell
    estimate_parasitics $parasitics
    set trial [clock_miss [clock_offsets $pins]]
    if {$trial < $best} {
      set best $trial
      set best_cell $cell
    }
  }
  if {$best_cell == ""} {
    remove_buffers [get_cells $head]
    incr count -1
  } else {
    replace_cell [get_cells $head] $best_cell
  }

  # Size each earlier buffer in turn, for steps finer than a whole buffer
  for {set i [expr {$count - 1}]} {$i >= 1} {incr i -1} {
    set pad [get_cells ${name}_$i]
    set best_cell [get_property $pad ref_name]
    foreach cell $cells {
      replace_cell $pad $cell
      estimate_parasitics $parasitics
      set trial [clock_miss [clock_offsets $pins]]
      if {$trial < $best} {
        set best $trial
        set best_cell $cell
      }
    }
    replace_cell $pad $best_cell
  }
  estimate_parasitics $parasitics
}

# Delay each register tap so that every group of registers meets the tiles' clock
proc balance_clock_trunk {groups parasitics} {
  estimate_parasitics $parasitics
  dict for {group pins} $groups {
    pad_clock_branch clock_tap_$group clock_delay_$group $pins $parasitics
  }
  return [report_clock_balance $groups]
}

# Report each group's offset and the buffers that delay it, and return the worst
# distance between a tile and a register of the groups at either corner
proc report_clock_balance {groups} {
  set worst 0.0
  foreach scene {SS FF} {
    set tiles($scene) {}
    for {set t 0} {$t < 8} {incr t} {
      set pin [get_pins u_tile$t/sclk]
      lappend tiles($scene) [expr {[clock_arrival $pin $scene] + [tile_tree_delay $scene [clock_slew $pin]]}]
    }
    say [format "tiles at %s, their own tree included: %.1f to %.1f ps" $scene \
      [tcl::mathfunc::min {*}$tiles($scene)] [tcl::mathfunc::max {*}$tiles($scene)]]
  }
  say [format "%-12s %5s %5s %10s %10s %10s %10s" group pads regs SS_offset FF_offset SS_span FF_span]
  dict for {group pins} $groups {
    foreach scene {SS FF} {
      set values [lmap pin $pins {clock_arrival $pin $scene}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set worst [expr {max($worst, [tcl::mathfunc::max {*}$tiles($scene)] - $low, \
        $high - [tcl::mathfunc::min {*}$tiles($scene)])}]
      set offset($scene) [expr {[tcl::mathop::+ {*}$tiles($scene)] / 8.0 - ($low + $high) / 2.0}]
      set span($scene) [expr {$high - $low}]
    }
    say [format "%-12s %5d %5d %+10.1f %+10.1f %10.1f %10.1f" $group [llength [get_cells -quiet clock_delay_${group}_*]] \
      [llength $pins] $offset(SS) $offset(FF) $span(SS) $span(FF)]
  }
  say [format "worst distance between a tile and a register of a group at either corner: %.1f ps" $worst]
  return $worst
}

# Keep the clock tree as it stands through the repairs of later steps, or free its
# delay buffers for balance_clock_trunk
proc hold_clock_tree {hold} {
  set cells {}
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend cells [[$iterm getInst] getName]
      }
    }
  }
  if {$hold} {
    set_dont_touch [get_nets $nets]
    set_dont_touch [get_cells $cells]
  } else {
    unset_dont_touch [get_nets $nets]
    unset_dont_touch [get_cells $cells]
  }
  return [llength $cells]
}
