# Link port cells in columns under their ports

set block [ord::get_db_block]
set strip_top [floorplan_value strip_top]
set row_height 0.27
set site_width 0.054

# Follow a link port's net through the top's cells to the tile pin
proc link_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  set from NULL
  while {[llength $chain] < 4} {
    set next {}
    set at_tile 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set at_tile 1
      } elseif {$inst != $from} {
        lappend next $iterm
      }
    }
    if {$at_tile || [llength $next] != 1} {
      break
    }
    set iterm [lindex $next 0]
    set inst [$iterm getInst]
    lappend chain $inst
    set from $inst
    # Leave by the output towards the tile, or by the data input towards it, which has
    # fewer pins than a clamp's enable.
    set best NULL
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other == $iterm || $other_net == "NULL" || [$other_net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal] && [$other isOutputSignal]} {
        set best $other_net
      } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
        if {$best == "NULL" || [llength [$other_net getITerms]] < [llength [$best getITerms]]} {
          set best $other_net
        }
      }
    }
    if {$best == "NULL"} {
      break
    }
    set net $best
  }
  return $chain
}

# Give the port-side cell one of the three top rows of the strip and the tile-side cell
# one of the three below, in turn by port, so that neighbours in a row stand 3 ports apart.
set columns 0
for {set t 0} {$t < 8} {incr t} {
  lassign [tile_box $t] x0 y0 x1 y1
  set ports {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(req|gnt)_} [$bterm getName]]} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$x >= $x0 && $x <= $x1} {
      lappend ports [list $x $bterm]
    }
  }
  set order 0
  foreach port [lsort -real -index 0 $ports] {
    lassign $port x bterm
    set level 0
    foreach inst [link_chain $bterm] {
      set row [expr {3 * min($level, 1) + $order % 3}]
      set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
      set cell_x [expr {round(($x - $width / 2.0) / $site_width) * $site_width}]
      set cell_y [expr {$strip_top - ($row + 1) * $row_height}]
      $inst setLocation [ord::microns_to_dbu $cell_x] [ord::microns_to_dbu $cell_y]
      incr level
      incr columns
    }
    incr order
  }
}
puts "link port cells lined up under their ports: $columns"
