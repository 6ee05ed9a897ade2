# Top scan chains

# Order a group of flip-flops in columns along the strip, away from the port
# through the south half and back through the north half. The band is short and
# long, so a chain stitched row by row would cross it once for every row.
proc column_order {flops port_x column_width} {
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set mean_x 0.0
  foreach flop $flops {
    set mean_x [expr {$mean_x + [lindex $flop 1]}]
  }
  set outward [expr {$mean_x / [llength $flops] < $port_x ? "-decreasing" : "-increasing"}]
  set back [expr {$outward == "-decreasing" ? "-increasing" : "-decreasing"}]

  set order {}
  foreach half {south north} direction [list $outward $back] {
    set keyed {}
    foreach flop $flops {
      lassign $flop inst x y
      if {($half == "south") != ($y < $middle)} {
        continue
      }
      set column [expr {$x / $column_width}]
      lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
    }
    set sorted [lsort $direction -integer -index 0 [lsort -integer -index 1 $keyed]]
    lappend order {*}[lmap item $sorted {lindex $item 2}]
  }
  return $order
}

# Stitch the open scan flip-flops into chains on ports first to first + count - 1,
# each from a group of equal size west to east
proc stitch_top_chains {in_port out_port chain_count first buffer_cell} {
  set block [ord::get_db_block]
  set column_width [ord::microns_to_dbu 5.0]
  set flops [lsort -integer -index 1 [open_scan_flops $block]]
  set total [llength $flops]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [expr {$first + $chain}]
    set in_term [$block findBTerm "$in_port\[$port\]"]
    set out_term [$block findBTerm "$out_port\[$port\]"]
    set port_box [$in_term getBBox]
    set group [lrange $flops [expr {$chain * $total / $chain_count}] \
      [expr {($chain + 1) * $total / $chain_count - 1}]]
    set order [column_order $group [expr {([$port_box xMin] + [$port_box xMax]) / 2}] $column_width]

    # Feed the first flip-flop from the chain input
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

    # Drive the chain output from the last QN, in place of the constant that synthesis left
    set driver [chain_output_driver [$out_term getNet]]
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
