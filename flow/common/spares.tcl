# Spare cell islands

# Island kits: cell and count, in the order that they are laid in rows
# A full island can build a small state machine at 900 MHz, with LVT cells for
# a fix on a path of little slack. A small island holds the gates of two terms
# and one flip-flop, and a gate island the gates of one term.
set spare_kits(full) {
  INVx2_ASAP7_75t_R 2  BUFx2_ASAP7_75t_R 1  NAND2x1_ASAP7_75t_R 2  NOR2x1_ASAP7_75t_R 2
  AND2x2_ASAP7_75t_R 1  OR2x2_ASAP7_75t_R 1  XOR2x1_ASAP7_75t_R 1  XNOR2x1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1  OAI21x1_ASAP7_75t_R 1  AOI22x1_ASAP7_75t_R 1  OAI22x1_ASAP7_75t_R 1
  INVx4_ASAP7_75t_L 1  BUFx4_ASAP7_75t_L 1  NAND2x2_ASAP7_75t_L 1  NOR2x2_ASAP7_75t_L 1
  AND2x2_ASAP7_75t_L 1  OR2x2_ASAP7_75t_L 1  AO21x2_ASAP7_75t_L 1  SDFHx1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_L 1  ICGx2_ASAP7_75t_L 1
}
set spare_kits(small) {
  INVx2_ASAP7_75t_R 1  BUFx2_ASAP7_75t_R 1  NAND2x1_ASAP7_75t_R 1  NOR2x1_ASAP7_75t_R 1
  AND2x2_ASAP7_75t_R 1  OR2x2_ASAP7_75t_R 1  AOI22x1_ASAP7_75t_R 1  INVx4_ASAP7_75t_L 1
  NAND2x2_ASAP7_75t_L 1  AND2x2_ASAP7_75t_L 1  AO21x2_ASAP7_75t_L 1  SDFHx1_ASAP7_75t_R 1
}
set spare_kits(gates) {
  INVx2_ASAP7_75t_R 1  BUFx2_ASAP7_75t_R 1  NAND2x1_ASAP7_75t_R 1  NOR2x1_ASAP7_75t_R 1
  AND2x2_ASAP7_75t_R 1  OR2x2_ASAP7_75t_R 1  AOI22x1_ASAP7_75t_R 1  INVx4_ASAP7_75t_L 1
  NAND2x2_ASAP7_75t_L 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_R

# Return the row that holds a height, with its orientation and sites
proc spare_row_at {y} {
  set dbu_y [ord::microns_to_dbu $y]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$dbu_y >= [$box yMin] && $dbu_y < [$box yMax]} {
      return $row
    }
  }
  error "no row at y = $y um"
}

# Lay one island's cells, each spare followed by its tie cell, in rows of about
# width um centered on x y. Every spare input goes to its own tie cell, so that
# freeing one spare cuts no other spare's net. Flip-flops and the clock gate take
# their clock from clock_net, so that the tree builder balances them with the
# registers around them. Outputs stay open.
proc add_spare_island {island kit x y width clock_net} {
  global spare_kits spare_tie_cell
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site_width 0.054
  set row_height 0.27

  # List the cells of the kit
  set cells {}
  foreach {master count} $spare_kits($kit) {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells $master
    }
  }
  set tie_master [$db findMaster $spare_tie_cell]
  set total 0.0
  foreach master_name $cells {
    set master [$db findMaster $master_name]
    if {$master == "NULL" || $tie_master == "NULL"} {
      error "cell $master_name or $spare_tie_cell is not in the library"
    }
    set total [expr {$total + [ord::dbu_to_microns [expr {[$master getWidth] + [$tie_master getWidth]}]]}]
  }
  set row_count [expr {int(ceil($total / $width))}]
  set y0 [expr {$y - $row_count * $row_height / 2.0}]

  # Create the spares and their tie cells, and place them row by row
  set x_cursor [expr {$x - $width / 2.0}]
  set row_index 0
  set made {}
  set n 0
  foreach master_name $cells {
    set master [$db findMaster $master_name]
    set pair_width [expr {[ord::dbu_to_microns [$master getWidth]] + [ord::dbu_to_microns [$tie_master getWidth]]}]
    if {$x_cursor + $pair_width > $x + $width / 2.0 && $x_cursor > $x - $width / 2.0} {
      incr row_index
      set x_cursor [expr {$x - $width / 2.0}]
    }
    set row [spare_row_at [expr {$y0 + ($row_index + 0.5) * $row_height}]]
    set row_y [[$row getBBox] yMin]
    set orient [$row getOrient]
    set function [regsub {_ASAP7_75t_.*$} $master_name {}]
    set name [format "spare_%s_%02d_%s" $island $n $function]
    set inst [odb::dbInst_create $block $master $name]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set x_dbu [expr {round($x_cursor / $site_width) * [ord::microns_to_dbu $site_width]}]
    $inst setOrient $orient
    $inst setLocation $x_dbu $row_y
    $inst setPlacementStatus PLACED
    $tie setOrient $orient
    $tie setLocation [expr {$x_dbu + [$master getWidth]}] $row_y
    $tie setPlacementStatus PLACED
    set x_cursor [expr {$x_cursor + $pair_width}]

    # Tie every input, and hang clock pins on the clock net
    set tie_net [odb::dbNet_create $block ${name}_tie_net]
    [$tie findITerm L] connect $tie_net
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] != "INPUT"} {
        continue
      }
      if {[$mterm getName] == "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    lappend made $inst $tie
    incr n
  }
  return $made
}

# Insert every island of a table {island kit x y width} and protect the pool
# Gates and tie cells are kept from repair and resizing. Flip-flops and clock
# gates are left free, because the tree builder must connect their clock pins,
# and nothing else touches them since their inputs are tied and outputs open.
proc add_spare_pool {islands clock_net_name} {
  set block [ord::get_db_block]
  set clock_net [$block findNet $clock_net_name]
  if {$clock_net == "NULL"} {
    error "clock net $clock_net_name not found"
  }
  set pool {}
  foreach {island kit x y width} $islands {
    set made [add_spare_island $island $kit $x $y $width $clock_net]
    puts [format "island %-12s %-5s at %7.2f %6.2f: %d spares" $island $kit $x $y [expr {[llength $made] / 2}]]
    lappend pool {*}$made
  }
  global_connect

  # Legalize the islands among the placed cells, then hold them
  detailed_placement
  set kept_cells {}
  set kept_nets {}
  foreach inst $pool {
    $inst setPlacementStatus FIRM
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match ICG* $master]} {
      lappend kept_cells [$inst getName]
    }
    if {[string match *_tie [$inst getName]]} {
      lappend kept_nets [[$inst findITerm L] getNet]
    }
  }
  set_dont_touch [get_cells $kept_cells]
  set_dont_touch [get_nets [lmap net $kept_nets {$net getName}]]
  puts "spare pool: [expr {[llength $pool] / 2}] spares and as many tie cells, [llength $kept_cells] cells and [llength $kept_nets] tie nets kept"
  return $pool
}

# Report how far legalization moved each island from its place
proc report_spare_islands {islands} {
  set block [ord::get_db_block]
  foreach {island kit x y width} $islands {
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach inst [$block getInsts] {
      if {![string match "spare_${island}_*" [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
      set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
      set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
      set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
    }
    puts [format "island %-12s spans %7.2f %6.2f to %7.2f %6.2f" $island $x0 $y0 $x1 $y1]
  }
}
