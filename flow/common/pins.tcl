# Pin order and pin rows

# Return the ports of one link lane in link-layer order, west to east
proc link_lane_pins {lane} {
  set pins [list "req_valid\[$lane\]" "req_first\[$lane\]" "req_restart\[$lane\]"]
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend pins "req_data\[[expr {16 * $lane + $bit}]\]"
  }
  lappend pins "req_ready\[$lane\]" "gnt_valid\[$lane\]" "gnt_restart\[$lane\]"
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend pins "gnt_data\[[expr {16 * $lane + $bit}]\]"
  }
  return $pins
}

# Place pins in order, west to east, centred in a span of a north or south edge
# The pitch is the widest whole number of the layer's tracks that fits.
proc place_pin_row {pins layer edge west east} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set track [expr {double([[[ord::get_db_tech] findLayer $layer] getPitchX]) / $dbu}]
  set count [llength $pins]
  set pitch [expr {$track * floor(($east - $west) / $count / $track)}]
  if {$pitch < 2 * $track} {
    error "pin row: $count pins do not fit between $west and $east um on $layer"
  }
  set x [expr {($west + $east - ($count - 1) * $pitch) / 2}]
  set die [$block getDieArea]
  set y [expr {double($edge eq "north" ? [$die yMax] : [$die yMin]) / $dbu}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
