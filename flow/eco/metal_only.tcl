# Metal-only change on a routed database

set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)
set routing_layers [expr {[info exists ::env(ROUTING_LAYERS)] ? $::env(ROUTING_LAYERS) : "M2-M7"}]
set clock_layers [expr {[info exists ::env(CLOCK_LAYERS)] ? $::env(CLOCK_LAYERS) : "M5-M7"}]
lassign [split $routing_layers -] bottom_layer top_layer

read_db $::env(IN_DB)
set block [ord::get_db_block]
set report [open $out_dir/metal_only.rpt w]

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

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# Note a net as touched, with its pins as the base had them
proc touch {net} {
  set name [$net getName]
  if {![info exists ::touched($name)]} {
    set ::touched($name) [expr {[info exists ::base_pins($name)] ? $::base_pins($name) : {}}]
  }
}

# Move one pin to a net, creating the net if it is new. The spares, their tie nets and
# the clock nets are held against repair, so the hold is lifted for the move only.
proc move_pin {iterm net_name} {
  set inst [$iterm getInst]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
    set ::created($net_name) 1
  }
  set inst_held [$inst isDoNotTouch]
  set net_held [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  touch $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $inst_held
}

# Take a free spare and connect the pins given as pin and net pairs. A spare is free when
# no output has a net and every input but the clock is on its own tie net. Inputs that
# are not named stay on the tie net.
proc use_spare {name connections} {
  set inst [find_inst $name]
  if {![string match spare_* $name]} {
    error "$name is not a spare"
  }
  set tie_net ${name}_tie_net
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "spare $name is in use: [$mterm getName] drives [$net getName]"
    }
    if {[$iterm isInputSignal] && [$mterm getName] ne "CLK" && ($net eq "NULL" || [$net getName] ne $tie_net)} {
      error "spare $name is in use: [$mterm getName] is off its tie net"
    }
  }
  foreach {pin net_name} $connections {
    set iterm [find_iterm $inst $pin]
    if {[$iterm isInputSignal] && $pin eq "CLK"} {
      error "$name/CLK stays on its clock net"
    }
    move_pin $iterm $net_name
  }
  lappend ::used_spares $name
  say [format "spare %-32s %-20s %s" $name [[$inst getMaster] getName] $connections]
}

# Move a pin of the logic to another net, such as a port buffer's input from its tie cell
proc rewire {name pin net_name} {
  set iterm [find_iterm [find_inst $name] $pin]
  if {![$iterm isInputSignal]} {
    error "$name/$pin is not an input; only spares drive new nets"
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "no net" : [$old getName]}]
  move_pin $iterm $net_name
  say [format "rewire %s/%s from %s to %s" $name $pin $old_name $net_name]
}

# Note every cell's master, place and status, and every signal net's pins
array set base_master {}
array set base_place {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set base_master($name) [[$inst getMaster] getName]
  set base_place($name) "[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}
array set base_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    set base_pins([$net getName]) [net_pins $net]
  }
}
set used_spares {}
say "base: [llength [$block getInsts]] cells, [array size base_pins] signal and clock nets"

# Keep global routes for the nets that change
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers 0.25
global_route -start_incremental

# Make the changes
say "changes: $::env(CHANGES)"
source $::env(CHANGES)
say "changes: [llength $used_spares] spares used, [array size touched] nets touched"

# Check each touched net. A tie net, or a tie cell's net, may be left with its driver
# alone, as the plan of the spares allows. It keeps the net, since a tie cell written
# with no connection at all reads as a removed cell in a netlist comparison.
foreach name [lsort [array names touched]] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    error "net $name has $drivers drivers after the changes"
  }
  if {$loads == 0} {
    say "open: $name keeps its driver and no load"
  }
}

# Take the wires off every touched net
set unwired 0
foreach name [lsort [array names touched]] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
say "wires: $unwired touched nets lose their wires"

# Route the touched nets again
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out_dir/metal_only_drc.rpt -verbose 1
set markers 0
if {[file exists $out_dir/metal_only_drc.rpt]} {
  set drc_file [open $out_dir/metal_only_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $drc_file]]
  close $drc_file
}
say "router: $markers violations left"

# Hold every cell to the base: nothing added, removed, resized or moved
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists base_master($name)]} {
    incr added
    say "added: $name"
  } elseif {$base_master($name) ne [[$inst getMaster] getName]} {
    incr resized
    say "resized: $name"
  } elseif {$base_place($name) ne "[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"} {
    incr moved
    say "moved: $name"
  }
}
set removed [expr {[array size base_master] + $added - [llength [$block getInsts]]}]
say "cells: $added added, $removed removed, $resized resized, $moved moved"

# Report each touched net with its pins before and after
say "touched nets: [array size touched]"
foreach name [lsort [array names touched]] {
  set now [net_pins [$block findNet $name]]
  set before [expr {[info exists created($name)] ? "new" : $touched($name)}]
  say "  $name"
  say "    before: $before"
  say "    after:  $now"
}
if {$added + $removed + $resized + $moved > 0} {
  error "the change added, removed, resized or moved cells, so it is not metal-only"
}

check_antennas -report_file $out_dir/antenna.rpt
set design [$block getName]
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
say "saved: $out_dir/$design.odb, .def and .v"
close $report
