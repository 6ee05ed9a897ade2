# Scan chain stitch by location

# Return the open scan flip-flops as {inst x y} with their centres in DBU
proc open_scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] ne "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $flops
}

# Order flip-flops row by row, turning at the end of each row
proc serpentine {flops row_height rising} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $row_height}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set order [expr {$rising ? "-increasing" : "-decreasing"}]
  set sorted [lsort $order -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $sorted {lindex $item 2}]
}

# Return the cell that drives a chain output: a tie cell or a buffer
proc chain_output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![string match TIE* $name] && ![string match BUF* $name]} {
        error "scan stitch: [$net getName] is driven by $name [$inst getName]"
      }
      return $inst
    }
  }
  error "scan stitch: [$net getName] has no driver"
}

# Remove a constant net and its tie cell once nothing reads it
proc remove_dead_ties {net} {
  set readers 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Stitch every open scan flip-flop into chains from in_port[k] to out_port[k],
# with k counted from first
# The flip-flops are cut into equal groups west to east. Each chain rises
# through the west half of its group and comes back down the east half, so
# it starts and ends at the south edge, where the tile has its scan ports.
# SDFH has only QN, so every chain inverts, and a buffer drives each chain
# output port.
proc stitch_scan_chains {in_port out_port chain_count buffer_cell {first 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set flops [lsort -integer -index 1 [open_scan_flops $block]]
  set total [llength $flops]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set group [lrange $flops [expr {$chain * $total / $chain_count}] \
      [expr {($chain + 1) * $total / $chain_count - 1}]]
    set half [expr {[llength $group] / 2}]
    set order [concat \
      [serpentine [lrange $group 0 [expr {$half - 1}]] $row_height 1] \
      [serpentine [lrange $group $half end] $row_height 0]]

    # Feed the first flip-flop from the chain input
    set port [expr {$first + $chain}]
    set in_term [$block findBTerm "$in_port\[$port\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$in_port\[$port\]"]
      $in_term connect $net
    }

    # Link each QN to the next SI
    set length 0
    set previous {}
    foreach flop $order {
      lassign $flop inst x y
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $qn connect $net
      }
      if {$previous ne ""} {
        lassign $previous px py
        set length [expr {$length + abs($x - $px) + abs($y - $py)}]
      }
      set previous [list $x $y]
    }

    # Drive the chain output from the last QN, in place of its constant
    set out_term [$block findBTerm "$out_port\[$port\]"]
    set out_net [$out_term getNet]
    set driver [chain_output_driver $out_net]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      set driver [odb::dbInst_create $block [$db findMaster $buffer_cell] "scan_out_buffer_$port"]
      [$driver findITerm Y] connect $out_net
      set pin [$out_term getBBox]
      set core [$block getCoreArea]
      set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $row_height)}]
      $driver setLocation [$pin xMin] $y
      $driver setPlacementStatus PLACED
    }
    set input [$driver findITerm A]
    set constant [$input getNet]
    if {$constant ne "NULL"} {
      $input disconnect
      remove_dead_ties $constant
    }
    $input connect $net

    puts [format "scan chain %d: %d flip-flops, %.0f um between them" \
      $port [llength $order] [expr {double($length) / [$block getDbUnitsPerMicron]}]]
  }
}
