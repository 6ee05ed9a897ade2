# Database edits of the top's functional ECO

proc say {text} {
  puts $text
  puts $::report $text
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Name in the database's escaped form: brackets of a bit that is not a bus are escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Index the flip-flops by register name, without the synthesis suffix after the $
proc index_registers {} {
  global register_of block
  array unset register_of
  foreach inst [$block getInsts] {
    if {[$inst findITerm QN] eq "NULL" && [$inst findITerm Q] eq "NULL"} {
      continue
    }
    set base [lindex [split [plain_name [$inst getName]] \$] 0]
    set register_of($base) $inst
  }
}

# Connect a pin to a net, lifting a hold on either for the move only, as the clock
# tree's nets are held against repair
proc connect_held {iterm net} {
  set inst [$iterm getInst]
  set net_held [$net isDoNotTouch]
  set inst_held [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $inst_held
}

proc iterm_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# Return the database net of one end of a cone: a new net, a register output, a
# port (through its input buffer) or a tile pin
proc leaf_net {leaf} {
  global block
  lassign $leaf kind first second
  switch $kind {
    net {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $first]
      }
      return $net
    }
    register {
      global register_of
      if {![info exists register_of($first)]} {
        error "register $first is not in the database"
      }
      set net [[iterm_of $register_of($first) $second] getNet]
      if {$net eq "NULL"} {
        error "register $first has no net on $second"
      }
      return [leaf_buffer $net $first]
    }
    port {
      return [input_port_net $first]
    }
    pin {
      set inst [$block findInst $first]
      set net [[iterm_of $inst $second] getNet]
      if {$net eq "NULL"} {
        error "$first/$second has no net"
      }
      return $net
    }
  }
  error "unknown leaf $leaf"
}

# Return the buffered net of an input port. A port that nothing read in the start
# database gets an input buffer beside its pin, as the placement stage gives every port.
proc input_port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is not in the database"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[iterm_of $buffer Y] getNet]
    }
  }
  if {[llength $loads] > 0} {
    return $net
  }
  set safe [regsub -all {[^A-Za-z0-9_]} $name _]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master eco1_input_$safe]
  set out [odb::dbNet_create $block eco1_input_net_$safe]
  [iterm_of $buffer A] connect $net
  [iterm_of $buffer Y] connect $out
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - 2000}]
  $buffer setPlacementStatus PLACED
  lappend ::port_buffers $buffer
  return $out
}

# Give a start net that the patch loads more than four times a buffer of its own for the
# new loads, so that the start net sees one new load. The block reset register drives
# about 140 new pins, which slowed its start paths by 400 ps in a trial without it.
proc leaf_buffer {net register} {
  global block
  set name [$net getName]
  if {![info exists ::leaf_uses($register)] || $::leaf_uses($register) <= 4} {
    return $net
  }
  if {[info exists ::leaf_buffer_net($name)]} {
    return $::leaf_buffer_net($name)
  }
  set safe [regsub -all {[^A-Za-z0-9_]} $register _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] eco1_leaf_$safe]
  set out [odb::dbNet_create $block eco1_leaf_net_$safe]
  connect_held [iterm_of $buffer A] $net
  [iterm_of $buffer Y] connect $out
  lappend ::port_buffers $buffer
  set ::leaf_buffer_net($name) $out
  say "patch: [$buffer getName] takes the $::leaf_uses($register) new loads of $register"
  return $out
}

# Create the patch's cells and their nets. Clock and scan enable pins are joined later.
proc create_patch_cells {cells} {
  global block
  set db [ord::get_db]
  set created {}
  foreach cell $cells {
    foreach {pin leaf} [lindex $cell 3] {
      if {[lindex $leaf 0] eq "register"} {
        incr ::leaf_uses([lindex $leaf 1])
      }
    }
  }
  foreach cell $cells {
    lassign $cell kind name master connections
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
      error "no master $master"
    }
    set inst [odb::dbInst_create $block $master_object [db_name $name]]
    if {$inst eq "NULL"} {
      error "cannot create $name"
    }
    # The synthesized flip-flop has no scan pins: its scan enable joins scan_en later
    if {$kind eq "register"} {
      set ::pending_pin($inst,SE) scan_enable
    }
    foreach {pin leaf} $connections {
      if {$leaf in {clock scan_enable}} {
        set ::pending_pin($inst,$pin) $leaf
        continue
      }
      connect_held [iterm_of $inst $pin] [leaf_net $leaf]
    }
    lappend created $inst
  }
  foreach buffer [expr {[info exists ::port_buffers] ? $::port_buffers : {}}] {
    lappend created $buffer
  }
  return $created
}

# Move each changed register's D pin and each changed output to its new cone.
# Returns the old nets that lost a load.
proc connect_endpoints {endpoints} {
  global block register_of
  set dropped {}
  foreach endpoint $endpoints {
    lassign $endpoint kind name pin net_name
    set net [$block findNet $net_name]
    if {$kind eq "register"} {
      set iterm [iterm_of $register_of($name) $pin]
    } else {
      set port_net [[$block findBTerm $name] getNet]
      set iterm "NULL"
      foreach candidate [$port_net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
          if {![string match BUF* [[$driver getMaster] getName]]} {
            error "output $name is driven by [$driver getName], not by its port buffer"
          }
          set iterm [iterm_of $driver A]
        }
      }
      if {$iterm eq "NULL"} {
        error "output $name has no port buffer"
      }
    }
    set old [$iterm getNet]
    connect_held $iterm $net
    if {$old ne "NULL"} {
      lappend dropped $old
    }
  }
  return $dropped
}

# Remove every logic cell whose outputs no longer reach a load, back from the nets
# that lost loads. Registers, gates, tiles and the clock tree are never swept.
proc sweep_dead_logic {nets} {
  global block
  set swept {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set master [[$driver getMaster] getName]
    if {[[$driver getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|TAP|DECAP|FILL)} $master]} {
      continue
    }
    set others 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        incr others
      }
    }
    if {$others > 0} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend swept "[$driver getName] $master"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
      if {$input ni $nets} {
        lappend nets $input
      }
    }
  }
  return $swept
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the start flip-flop of the top nearest to a point, with a net on the pin
proc nearest_register {x y pin} {
  global block start_master
  set best "NULL"
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![info exists start_master([$inst getName])]} {
      continue
    }
    if {[[iterm_of $inst $pin] getNet] eq "NULL"} {
      continue
    }
    lassign [inst_center $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Centre of a group of cells' fixed neighbours
proc group_center {insts} {
  set x 0
  set y 0
  set count 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst in $insts || [$other_inst getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [inst_center $other_inst] ox oy
        incr x $ox
        incr y $oy
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no placed neighbour of [[lindex $insts 0] getName]"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Return the net that drives a clock buffer's input
proc clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          return [list $driver [$input getNet]]
        }
      }
    }
  }
  error "clock net [$net getName] has no driving buffer"
}

# Put each new gate on the tree beside the leaf buffers near its flip-flops, where it
# stands in for a leaf buffer, so that the gated clock arrives with the leaves.
# The trunk's tap nets are left alone: hung there in a trial, the gates drew the tap
# net's new route out by 10 fF and made its leaves 32 ps late.
proc join_clock_tree {insts} {
  foreach inst $insts {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks [gate_sinks $inst]
    lassign [group_center $sinks] x y
    set neighbour [nearest_register $x $y CLK]
    lassign [clock_parent [[iterm_of $neighbour CLK] getNet]] leaf_buffer level_net
    connect_held [iterm_of $inst CLK] $level_net
    [[iterm_of $inst GCLK] getNet] setSigType CLOCK
    unset ::pending_pin($inst,CLK)
    set ::leaf_master([$inst getName]) [[$leaf_buffer getMaster] getName]
    say "clock: [$inst getName] ([llength $sinks] flip-flops) on [$level_net getName], beside [$leaf_buffer getName]"
  }
}

proc gate_sinks {inst} {
  set sinks {}
  foreach iterm [[[iterm_of $inst GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend sinks [$iterm getInst]
    }
  }
  return $sinks
}

# A gate with more than 32 flip-flops drives them through buffers of the leaves' kind,
# 32 at most a buffer, in clusters along the strip
proc cluster_gated_clocks {insts} {
  global block
  set db [ord::get_db]
  foreach inst $insts {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[iterm_of $inst GCLK] getNet]
    set keyed {}
    foreach sink [gate_sinks $inst] {
      lappend keyed [list [lindex [inst_center $sink] 0] $sink]
    }
    set sinks [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set clusters [expr {([llength $sinks] + 31) / 32}]
    if {$clusters < 2} {
      continue
    }
    set safe [regsub -all {[^A-Za-z0-9_]} [plain_name [$inst getName]] _]
    for {set index 0} {$index < $clusters} {incr index} {
      set group [lrange $sinks [expr {$index * [llength $sinks] / $clusters}] \
        [expr {($index + 1) * [llength $sinks] / $clusters - 1}]]
      set buffer [odb::dbInst_create $block [$db findMaster $::leaf_master([$inst getName])] eco1_clkbuf_${safe}_$index]
      set net [odb::dbNet_create $block eco1_clknet_${safe}_$index]
      $net setSigType CLOCK
      [iterm_of $buffer A] connect $gated
      [iterm_of $buffer Y] connect $net
      foreach sink $group {
        connect_held [iterm_of $sink CLK] $net
      }
      set x 0
      set y 0
      foreach sink $group {
        lassign [inst_center $sink] sx sy
        incr x $sx
        incr y $sy
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      say "clock: [$buffer getName] drives [llength $group] flip-flops of [$inst getName]"
    }
  }
}

# Join scan enable pins to the scan_en net of the nearest start flip-flop
proc join_scan_enable {insts} {
  foreach inst $insts {
    foreach pin {SE} {
      if {![info exists ::pending_pin($inst,$pin)]} {
        continue
      }
      lassign [group_center [list $inst]] x y
      set neighbour [nearest_register $x $y SE]
      connect_held [iterm_of $inst $pin] [[iterm_of $neighbour SE] getNet]
      unset ::pending_pin($inst,$pin)
    }
  }
  foreach key [array names ::pending_pin] {
    error "pin $key is left unconnected"
  }
}

# Place each new cell at the mean of its neighbours, new ones included, a few times over
proc seed_placement {insts} {
  foreach inst $insts {
    if {[$inst getPlacementStatus] eq "NONE"} {
      set box [[ord::get_db_block] getDieArea]
      $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $insts {
      if {[string match eco1_input_* [$inst getName]]} {
        continue
      }
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          lassign [inst_center $other_inst] ox oy
          incr x $ox
          incr y $oy
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          incr x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      }
      $inst setPlacementStatus PLACED
    }
  }
}

proc write_cell_places {insts file_name} {
  set file [open $file_name w]
  foreach inst $insts {
    lassign [inst_center $inst] x y
    puts $file [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  close $file
}

# Legalize every cell that is not a start cell, the others locked
proc legalize_new_cells {} {
  global block start_master
  set locked {}
  foreach inst [$block getInsts] {
    if {[info exists start_master([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Stitch each module's new flip-flops into the top chain link nearest to them:
# the start flip-flop whose output feeds the next one's SI
proc stitch_new_registers {insts} {
  global block
  array set groups {}
  foreach inst $insts {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set module [lindex [split [plain_name [$inst getName]] .] 0]
      lappend groups($module) $inst
    }
  }
  foreach module [lsort [array names groups]] {
    set group $groups($module)
    lassign [group_center $group] x y
    # Find the nearest chain link of the top
    set best "NULL"
    set best_distance 1e18
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $group} {
        continue
      }
      set out [[iterm_of $inst QN] getNet]
      if {$out eq "NULL"} {
        continue
      }
      set next "NULL"
      foreach iterm [$out getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $iterm
        }
      }
      if {$next eq "NULL"} {
        continue
      }
      lassign [inst_center $inst] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $best_distance} {
        set best [list $inst $next]
        set best_distance $distance
      }
    }
    lassign $best previous next_si
    # Order the group by nearest neighbour from the link
    set order {}
    set left $group
    set here $previous
    while {[llength $left] > 0} {
      lassign [inst_center $here] hx hy
      set pick 0
      set pick_distance 1e18
      for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [inst_center [lindex $left $index]] cx cy
        set distance [expr {abs($cx - $hx) + abs($cy - $hy)}]
        if {$distance < $pick_distance} {
          set pick $index
          set pick_distance $distance
        }
      }
      set here [lindex $left $pick]
      lappend order $here
      set left [lreplace $left $pick $pick]
    }
    set feed [[iterm_of $previous QN] getNet]
    foreach inst $order {
      connect_held [iterm_of $inst SI] $feed
      set feed [[iterm_of $inst QN] getNet]
    }
    connect_held $next_si $feed
    say "scan: [llength $order] flip-flops of $module after [$previous getName], ahead of [[$next_si getInst] getName]"
  }
}

# Count each top chain's flip-flops back from its output port, through buffers and inverters
proc write_chain_lengths {file_name} {
  global block
  set file [open $file_name w]
  for {set port 32} {$port < 36} {incr port} {
    set net [[$block findBTerm "scan_out\[$port\]"] getNet]
    set length 0
    while {1} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match SDFH* $master]} {
        incr length
        set net [[iterm_of $driver SI] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[iterm_of $driver A] getNet]
      } else {
        error "scan chain on port $port passes [$driver getName] ($master)"
      }
    }
    if {[llength [$net getBTerms]] == 0} {
      error "scan chain on port $port does not start at a port"
    }
    puts $file "scan_out\[$port\] [[lindex [$net getBTerms] 0] getName] $length"
    say "scan: chain on port $port holds $length flip-flops"
  }
  close $file
}

# Size each new gate to the smallest that holds its gated clock's slew under 60 ps at SS
proc size_clock_gates {insts} {
  set db [ord::get_db]
  foreach inst $insts {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    foreach size {1 2 3 4 5} {
      $inst swapMaster [$db findMaster ICGx${size}_ASAP7_75t_R]
      estimate_parasitics -placement
      set slew [expr {[get_property [get_pins [plain_name [$inst getName]]/GCLK] slew_max] }]
      if {$slew < 60.0} {
        break
      }
    }
    say [format "clock: %s is ICGx%d, gated clock slew %.1f ps" [$inst getName] $size $slew]
  }
}

# Note each net's pins and each cell's place
proc snapshot_nets {} {
  global block pins_before place_before
  array unset pins_before
  array unset place_before
  foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
  }
  foreach inst [$block getInsts] {
    set place_before([$inst getName]) [$inst getLocation]
  }
}

# Take the wires off every net whose pins were added, removed or moved since the snapshot
proc destroy_changed_wires {} {
  global block pins_before place_before
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    set touched [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![info exists place_before([$inst getName])] || $place_before([$inst getName]) ne [$inst getLocation]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
  }
  return $count
}

# Worst slacks in ps: setup in the functional mode, hold in every mode
proc eco_slacks {} {
  read_constraints $::env(FUNC_SDC)
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  foreach sdc [list $::env(LAYOUT_SDC) $::env(SHIFT_SDC)] {
    read_constraints $sdc
    set hold [expr {min($hold, [sta::worst_slack_cmd min] * 1e12)}]
  }
  read_constraints $::env(FUNC_SDC)
  return [list $setup $hold]
}

# Route what changed since the snapshot: incremental global route, then detailed route
proc route_changes {label} {
  global stage_dir
  set rewired [destroy_changed_wires]
  say "$label: $rewired nets lose their wires"
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $stage_dir/${label}_drc.rpt -verbose 1
  global_connect
}
