# Block abstract with open pin fronts

read_db $::env(IN_DB)
set block [ord::get_db_block]
set design [$block getName]
set abstract $::env(OUT_FILE)
puts "handoff: read $design from $::env(IN_DB)"

# Close every layer in use over the whole die
write_abstract_lef -bloat_occupied_layers $abstract

# Collect an opening in front of every signal pin
# The abstract also closes the pin layer over the pins, where the next level's wires must end. Each
# opening reaches from the die edge to the pin's inner end, widened on every side by the layer's
# spacing to wide metal, which is how a router treats an obstruction.
set die [$block getDieArea]
set pin_layer ""
set openings {north {} south {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$pin_layer eq ""} {
        set pin_layer [$layer getName]
        set spacing [$layer getSpacing [$die dx]]
      } elseif {[$layer getName] ne $pin_layer} {
        error "abstract: [$bterm getName] is on [$layer getName], the other pins on $pin_layer"
      }
      set west [expr {[$box xMin] - $spacing}]
      set east [expr {[$box xMax] + $spacing}]
      if {[$box yMax] == [$die yMax]} {
        dict lappend openings north [list $west $east [expr {[$box yMin] - $spacing}]]
      } elseif {[$box yMin] == [$die yMin]} {
        dict lappend openings south [list $west $east [expr {[$box yMax] + $spacing}]]
      } else {
        error "abstract: [$bterm getName] is on neither the north nor the south edge"
      }
    }
  }
}
if {$pin_layer eq ""} {
  error "abstract: $design has no signal pins"
}

# Merge openings that overlap, keeping the deeper inner end
proc merge_openings {openings edge} {
  set merged {}
  foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening west east inner
    if {[llength $merged] > 0 && $west <= [lindex $merged end 1]} {
      lassign [lindex $merged end] last_west last_east last_inner
      set inner [expr {$edge eq "north" ? min($inner, $last_inner) : max($inner, $last_inner)}]
      lset merged end [list $last_west [expr {max($east, $last_east)}] $inner]
    } else {
      lappend merged $opening
    }
  }
  return $merged
}
set north [merge_openings [dict get $openings north] north]
set south [merge_openings [dict get $openings south] south]

# Cut the pin layer's band along each edge into the pieces between and behind the openings
set north_band [$die yMax]
foreach opening $north {
  set north_band [expr {min($north_band, [lindex $opening 2])}]
}
set south_band [$die yMin]
foreach opening $south {
  set south_band [expr {max($south_band, [lindex $opening 2])}]
}
set pieces [list [list [$die xMin] $south_band [$die xMax] $north_band]]
foreach {edge band_low band_high} [list north $north_band [$die yMax] south [$die yMin] $south_band] {
  set x [$die xMin]
  foreach opening [set $edge] {
    lassign $opening west east inner
    set west [expr {max($west, [$die xMin])}]
    set east [expr {min($east, [$die xMax])}]
    if {$west > $x} {
      lappend pieces [list $x $band_low $west $band_high]
    }
    if {$edge eq "north" && $inner > $band_low} {
      lappend pieces [list $west $band_low $east $inner]
    }
    if {$edge eq "south" && $inner < $band_high} {
      lappend pieces [list $west $inner $east $band_high]
    }
    set x $east
  }
  if {$x < [$die xMax]} {
    lappend pieces [list $x $band_low [$die xMax] $band_high]
  }
}

# Replace the pin layer's whole-die obstruction with the pieces
set dbu [$block getDbUnitsPerMicron]
set rects {}
foreach piece $pieces {
  lappend rects [format "     RECT  %s ;" [join [lmap value $piece {format %.3f [expr {double($value) / $dbu}]}]]]
}
set file [open $abstract]
set text [read $file]
close $file
set obstruction [string first "\n  OBS\n" $text]
set pattern "\n    LAYER $pin_layer ;\n     RECT  (\\S+) (\\S+) (\\S+) (\\S+) ;\n"
if {$obstruction < 0 || ![regexp -indices -start $obstruction $pattern $text span]} {
  error "abstract: no obstruction of $pin_layer to open"
}
regexp -start $obstruction $pattern $text -> x0 y0 x1 y1
set die_microns [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
foreach found [list $x0 $y0 $x1 $y1] expected $die_microns {
  if {abs($found - $expected) > 0.0005} {
    error "abstract: the obstruction of $pin_layer is not the whole die ($x0 $y0 $x1 $y1)"
  }
}
set text [string replace $text {*}$span "\n    LAYER $pin_layer ;\n[join $rects \n]\n"]
set file [open $abstract w]
puts -nonewline $file $text
close $file
puts [format "handoff: %s abstract with %d pin openings on %s, closed by %d obstructions" $design \
  [expr {[llength [dict get $openings north]] + [llength [dict get $openings south]]}] $pin_layer [llength $rects]]
