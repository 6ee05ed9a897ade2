# Tile abstract and timing view of one corner

set flow_dir [file normalize [file dirname [info script]]/..]
read_db $::env(IN_DB)
source $flow_dir/common/kit.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Read the constraints of the views, which have no driving cells
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC_FILE)
set_propagated_clock [all_clocks]

# Extract and write the timing view
extract_for_timing
write_timing_model -library_name mcs_tile_$corners $out_dir/mcs_tile_$corners.lib

# Write the abstract once, with the slow corner
if {$corners eq "SS"} {
  set abstract $out_dir/mcs_tile.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # Find the opening in front of each signal pin
  # The abstract closes every used layer over the whole die, pins included,
  # so the top's wires would have to end inside an obstruction. Each pin gets
  # an opening from the die edge to its inner end, widened on every side by
  # the layer's spacing to wide metal, so that no other net fits in.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pin_layer ""
  set openings {north {} south {}}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$pin_layer eq ""} {
          set pin_layer $layer
          set spacing [[$box getTechLayer] getSpacing [$die dx]]
        } elseif {$layer ne $pin_layer} {
          error "abstract: [$bterm getName] is on $layer, not on $pin_layer"
        }
        set x0 [expr {[$box xMin] - $spacing}]
        set x1 [expr {[$box xMax] + $spacing}]
        if {[$box yMax] == [$die yMax]} {
          dict lappend openings north [list $x0 [expr {[$box yMin] - $spacing}] $x1 [$die yMax]]
        } elseif {[$box yMin] == [$die yMin]} {
          dict lappend openings south [list $x0 [$die yMin] $x1 [expr {[$box yMax] + $spacing}]]
        } else {
          error "abstract: [$bterm getName] is on neither the north nor the south edge"
        }
      }
    }
  }

  # Close the pin layer again everywhere but the openings
  # A band along each edge, as deep as its deepest opening, is cut into the
  # pieces between openings, and the rest of the die stays one rectangle.
  set south_top [$die yMin]
  foreach opening [dict get $openings south] {
    set south_top [expr {max($south_top, [lindex $opening 3])}]
  }
  set north_bottom [$die yMax]
  foreach opening [dict get $openings north] {
    set north_bottom [expr {min($north_bottom, [lindex $opening 1])}]
  }
  set obstructions [list [list [$die xMin] $south_top [$die xMax] $north_bottom]]
  foreach {edge band_bottom band_top} [list south [$die yMin] $south_top north $north_bottom [$die yMax]] {
    set x [$die xMin]
    foreach opening [lsort -integer -index 0 [dict get $openings $edge]] {
      lassign $opening x0 y0 x1 y1
      if {$x0 > $x} {
        lappend obstructions [list $x $band_bottom $x0 $band_top]
      }
      if {$edge eq "south" && $y1 < $band_top} {
        lappend obstructions [list [expr {max($x0, $x)}] $y1 $x1 $band_top]
      }
      if {$edge eq "north" && $y0 > $band_bottom} {
        lappend obstructions [list [expr {max($x0, $x)}] $band_bottom $x1 $y0]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
      lappend obstructions [list $x $band_bottom [$die xMax] $band_top]
    }
  }

  # Put the pieces in place of the pin layer's one obstruction
  set dbu [$block getDbUnitsPerMicron]
  set rects {}
  foreach rect $obstructions {
    lappend rects [format "     RECT  %s ;" [join [lmap value $rect {
      format %.3f [expr {double($value) / $dbu}]}]]]
  }
  set file [open $abstract]
  set text [read $file]
  close $file
  set whole [format "    LAYER %s ;\n     RECT  0 0 %s %s ;\n" $pin_layer \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  if {[string first $whole $text] < 0} {
    error "abstract: no obstruction of $pin_layer over the whole die to open"
  }
  set text [string map [list $whole "    LAYER $pin_layer ;\n[join $rects \n]\n"] $text]
  set file [open $abstract w]
  puts -nonewline $file $text
  close $file
  puts [format "abstract: %d openings on %s, closed by %d obstructions" \
    [expr {[llength [dict get $openings north]] + [llength [dict get $openings south]]}] \
    $pin_layer [llength $rects]]
}
