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

# Stop unless the database is the released base: its DEF must equal the release's by digest
write_def $out_dir/base.def
set base_digest [lindex [exec sha256sum $out_dir/base.def] 0]
if {$base_digest ne $::env(BASE_DEF_SHA256)} {
  say "base: DEF digest $base_digest differs from the release's $::env(BASE_DEF_SHA256)"
  error "the database is not the released base"
}
say "base: DEF digest $base_digest equals the release's"
file delete $out_dir/base.def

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

# Stop unless a net of the base is driven by the expected cell and pin, so that a change list
# written for one layout never lands on another net of the same name
proc expect_driver {net_name master_pattern pin} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "expected net $net_name is not in the base"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {![string match $master_pattern $master] || [[$iterm getMTerm] getName] ne $pin} {
        error "net $net_name is driven by $driver ($master), not by a $master_pattern on $pin"
      }
      say "expect: $net_name driven by $driver ($master)"
      return [$iterm getInst]
    }
  }
  error "net $net_name has no cell driving it"
}

# Stop unless an input pin of a cell is on the given net
proc expect_input {inst_name pin net_name} {
  set net [[find_iterm [find_inst $inst_name] $pin] getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    error "$inst_name/$pin is not on $net_name"
  }
  say "expect: $inst_name/$pin on $net_name"
}

# Stop unless a cell is of the given master
proc expect_master {inst_name master} {
  set have [[[find_inst $inst_name] getMaster] getName]
  if {$have ne $master} {
    error "$inst_name is a $have, not a $master"
  }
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
    set tie 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tie 1
      }
    }
    if {!$tie} {
      error "net $name keeps its driver and no load, and its driver is no tie cell"
    }
    say "open: $name keeps its tie cell and no load"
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
if {$markers > 0} {
  error "the router left $markers violations, see $out_dir/metal_only_drc.rpt"
}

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

# Trace each scan chain of the level's own cells back from its output, and write its length
proc trace_chain {port_name} {
  set bterm [$::block findBTerm $port_name]
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  for {set step 0} {$step < 100000} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          return [list [$port getName] $flops $inversions]
        }
      }
      error "chain of $port_name: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      return [list macro $flops $inversions]
    }
    if {[$inst findITerm SI] ne "NULL"} {
      incr flops
      if {[[$driver getMTerm] getName] eq "QN"} {
        incr inversions
      }
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      if {[string match INV* $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "logic [$inst getName]" $flops $inversions]
    }
  }
  error "chain of $port_name does not end"
}

set chains [open $out_dir/scan_chains.txt w]
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {$b getName}]] {
  if {![string match scan_out* $bterm]} {
    continue
  }
  # Leave out the chains that come from a tile, through its clamp or straight from its pin
  lassign [trace_chain $bterm] start flops inversions
  if {$start eq "macro" || [string match "logic *" $start]} {
    continue
  }
  puts $chains "$bterm from $start $flops flip-flops $inversions inversions"
  say "chain: $bterm from $start, $flops flip-flops, $inversions inversions"
}
close $chains
if {[llength [split [string trim [exec cat $out_dir/scan_chains.txt]] \n]] == 0} {
  error "no scan chain of this level's own flip-flops found"
}

# A metal-only change can add no diode, so an antenna violation stops the stage. The kit's
# technology LEF has no antenna rules, so this finds none there.
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
if {![string is integer -strict $antenna_nets]} {
  error "the antenna check gave no count"
}
say "antenna: $antenna_nets nets with violations"
if {$antenna_nets > 0} {
  error "$antenna_nets nets violate the antenna rules, see $out_dir/antenna.rpt"
}

# List the touched nets, and apart the signal nets among them for the timing of every path
# through them, tie nets aside
set touched_file [open $out_dir/touched_nets.txt w]
set all_file [open $out_dir/touched_all_nets.txt w]
foreach name [lsort [array names touched]] {
  puts $all_file $name
  if {![string match *_tie_net $name] && [llength [net_pins [$block findNet $name]]] > 1} {
    puts $touched_file $name
  }
}
close $touched_file
close $all_file
set design [$block getName]
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
say "saved: $out_dir/$design.odb, .def and .v"
close $report
