# laypnr hook of the top's routing: far hops on M6

# Ask for the band's long wires west of tile 2 and east of tile 5 on M6, with M5 and M7
# for the turns. These carry the hops of the far pair nodes (tiles 0, 1, 6 and 7), whose
# paths are the longest, and M6 has the wider pitch and less resistance than M4.
# A hop is judged whole, through the repeaters that earlier repairs put in it, so that
# every long net of a repeated hop gets M6 and not only the nets at its far end.
# Its short nets, under 20 um, stay free, since a stack of vias to M6 at every pin
# of the band's repeaters costs more than these wires gain.
set block [ord::get_db_block]
set band_top [ord::microns_to_dbu [floorplan_value band_top]]
set west_edge [ord::microns_to_dbu [lindex [tile_box 2] 0]]
set east_edge [ord::microns_to_dbu [lindex [tile_box 5] 2]]
set shortest [ord::microns_to_dbu 40.0]
set long_net [ord::microns_to_dbu 20.0]

proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Join each repeater's input and output nets into one hop
array set hop_of {}
proc hop_root {name} {
  global hop_of
  while {$hop_of($name) != $name} {
    set hop_of($name) $hop_of($hop_of($name))
    set name $hop_of($name)
  }
  return $name
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
    set hop_of([$net getName]) [$net getName]
  }
}
foreach inst [$block getInsts] {
  if {![is_repeater $inst]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net != "NULL" && [info exists hop_of([$net getName])]} {
        lappend nets [$net getName]
      }
    }
  }
  if {[llength $nets] == 2} {
    set hop_of([hop_root [lindex $nets 0]]) [hop_root [lindex $nets 1]]
  }
}

# Find each hop's ends: the pins of its cells other than repeaters, and the tiles' pins.
# Note the span of each net on its own too.
array set span {}
array set x0 {}
array set x1 {}
array set in_band {}
foreach name [array names hop_of] {
  set root [hop_root $name]
  lappend members($root) $name
  if {![info exists in_band($root)]} {
    set in_band($root) 1
    set x0($root) 1e12
    set x1($root) -1e12
  }
  set net [$block findNet $name]
  if {[llength [$net getBTerms]] > 0} {
    set in_band($root) 0
  }
  set net_x0 1e12
  set net_x1 -1e12
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$term getBBox]
    } else {
      set box [$inst getBBox]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set net_x0 [expr {min($net_x0, $x)}]
    set net_x1 [expr {max($net_x1, $x)}]
    if {[is_repeater $inst]} {
      continue
    }
    if {[$box yMin] > $band_top} {
      set in_band($root) 0
    }
    set x0($root) [expr {min($x0($root), $x)}]
    set x1($root) [expr {max($x1($root), $x)}]
  }
  set span($name) [expr {$net_x1 - $net_x0}]
}

# Keep the far hops' long nets on M5 to M7
set far_nets {}
set far_hops 0
foreach root [array names members] {
  if {!$in_band($root) || $x1($root) - $x0($root) < $shortest} {
    continue
  }
  if {$x0($root) < $west_edge || $x1($root) > $east_edge} {
    incr far_hops
    foreach name $members($root) {
      if {$span($name) >= $long_net} {
        lappend far_nets $name
      }
    }
  }
}
if {[llength $far_nets] == 0} {
  error "no far hop nets found in the band"
}
set_net_routing -layers M5-M7 [get_nets $far_nets]
puts "far hops on M6: $far_hops hops, [llength $far_nets] nets of 20 um or more"
