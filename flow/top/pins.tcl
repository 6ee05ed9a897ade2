# Top pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]

proc bus_bit {name} {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name -1]
}

# Sort the ports by interface
set link_ports {}
set xbar_ports {}
set north_ports {}
array set bus_width {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [bus_bit $name] base index
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(req|gnt)_} $base]} {
    lappend link_ports $name
    incr bus_width($base)
  } elseif {[regexp {^xbar_} $base]} {
    lappend xbar_ports $name
  } else {
    lappend north_ports $name
  }
}

# Put each link port directly above the tile pin of its lane
set tile_master [[ord::get_db] findMaster mcs_tile]
foreach name $link_ports {
  lassign [bus_bit $name] base index
  set per_tile [expr {$bus_width($base) / 8}]
  if {$index < 0 || $bus_width($base) % 8 != 0} {
    error "link port $name does not split over eight tiles"
  }
  set t [expr {$index / $per_tile}]
  set tile_pin "$base\[[expr {$index % $per_tile}]\]"
  set mterm [$tile_master findMTerm $tile_pin]
  if {$mterm == "NULL"} {
    error "tile pin $tile_pin for port $name not found in the abstract"
  }
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  if {[[$shape getTechLayer] getDirection] != "VERTICAL"} {
    set layer M5
  }
  set x [expr {[lindex [tile_box $t] 0] + [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]}]
  set width [ord::dbu_to_microns [$shape getDX]]
  set length [ord::dbu_to_microns [$shape getDY]]
  place_pin -pin_name $name -layer $layer -location [list $x $die_top] \
    -pin_size [list $width $length] -force_to_die_boundary
}
puts "link ports: [llength $link_ports] above their tile pins"

# Find the M7 straps of the grid, under which the grid's via stacks fill M5 at the rails
set supply_straps {}
set m7 [[ord::get_db_tech] findLayer M7]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] == $m7} {
        lappend supply_straps [list [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire xMax]]]
      }
    }
  }
}
if {[llength $supply_straps] == 0} {
  error "the grid has no M7 straps to keep the ports clear of"
}

# Spread a list of ports over M5 tracks of the center's edge, in order
# Tracks within 0.2 um of an M7 strap are left out, because a pin there has no
# way past the via stack down to the edge row's rail.
proc spread_pins {names y} {
  global supply_straps
  set m5_offset 0.012
  set m5_pitch 0.048
  set x0 [expr {[floorplan_value center_x0] + 2.0}]
  set x1 [expr {[floorplan_value center_x1] - 2.0}]
  set first [expr {int(ceil(($x0 - $m5_offset) / $m5_pitch))}]
  set last [expr {int(floor(($x1 - $m5_offset) / $m5_pitch))}]
  set tracks {}
  for {set track $first} {$track <= $last} {incr track} {
    set x [expr {$m5_offset + $track * $m5_pitch}]
    set clear 1
    foreach strap $supply_straps {
      lassign $strap strap_x0 strap_x1
      if {$x > $strap_x0 - 0.2 && $x < $strap_x1 + 0.2} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $track
    }
  }
  set count [llength $names]
  if {[llength $tracks] < 2 * $count} {
    error "the center's edge has room for [expr {[llength $tracks] / 2}] ports, not $count"
  }
  set i 0
  foreach name $names {
    set track [lindex $tracks [expr {round(double($i) * ([llength $tracks] - 1) / max(1, $count - 1))}]]
    place_pin -pin_name $name -layer M5 -location [list [expr {$m5_offset + $track * $m5_pitch}] $y] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    incr i
  }
}

proc by_index {a b} {
  lassign [bus_bit $a] base_a index_a
  lassign [bus_bit $b] base_b index_b
  if {$base_a != $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {$index_a - $index_b}]
}

# Put the crossbar selects on the center's south edge, valid and half first
set xbar_order [concat [lsearch -all -inline $xbar_ports xbar_valid] [lsearch -all -inline $xbar_ports xbar_half] \
  [lsort -command by_index [lsearch -all -inline -glob $xbar_ports {xbar_sel*}]]]
if {[llength $xbar_order] != [llength $xbar_ports]} {
  error "unexpected crossbar ports: $xbar_ports"
}
spread_pins $xbar_order $die_bottom
puts "crossbar ports: [llength $xbar_order] on the center's south edge"

# Put scan, reset, clock and AHB-Lite on the center's north edge, the clock in the middle
set north_order {}
foreach pattern {scan_in* scan_out* scan_en scan_mode scan_clamp rst_n sclk H*} {
  foreach name [lsort -command by_index [lsearch -all -inline -glob $north_ports $pattern]] {
    if {$name ni $north_order} {
      lappend north_order $name
    }
  }
}
foreach name $north_ports {
  if {$name ni $north_order} {
    error "port $name has no place on the center's north edge"
  }
}
spread_pins $north_order $die_top
puts "center ports: [llength $north_order] on the center's north edge"
