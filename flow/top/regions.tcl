# Region constraints of the band

set block [ord::get_db_block]
set band_bottom [floorplan_value band_bottom]
set band_top [floorplan_value band_top]

# Keep the clamps in the top eight rows of the band, right under the tile pins, and
# the pair nodes in the forty rows below them. The placer keeps every other cell out of
# a region, so the regions are no larger than their cells need, and the rest of the
# band stays free for the buses' repeaters.
set clamp_rows_bottom [expr {$band_top - 8 * 0.27}]
set pair_rows_bottom [expr {$clamp_rows_bottom - 40 * 0.27}]
set pair_width 40.0

proc cells_named {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc constrain {name x0 y0 x1 y1 cells} {
  if {[llength $cells] == 0} {
    error "region $name has no cells"
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  $region setRegionType INCLUSIVE
  foreach inst [lsort -unique $cells] {
    $region addInst $inst
  }
  puts [format "region %-14s %5d cells in %.2f %.2f %.2f %.2f" $name [llength [lsort -unique $cells]] $x0 $y0 $x1 $y1]
}

# Put each pair node in the band under the middle of its tile nearer the center
# (tiles 1, 3, 4 and 6). A node under the channel would send the inner tile's bus
# away from the center and back, over the same cuts as the node's own bus to the
# center, and these cuts are the band's most crowded.
for {set p 0} {$p < 4} {incr p} {
  set inner [expr {$p < 2 ? 2 * $p + 1 : 2 * $p}]
  lassign [tile_box $inner] tile_x0 tile_y0 tile_x1 tile_y1
  set middle [expr {($tile_x0 + $tile_x1) / 2.0}]
  constrain pair$p [expr {$middle - $pair_width / 2.0}] $pair_rows_bottom \
    [expr {$middle + $pair_width / 2.0}] $clamp_rows_bottom [cells_named "^u_pair$p\[./\]"]
}

# Put each switched tile's band clamps and clamp enable register under the tile.
# Take the clamps by name and also as the first gates behind the tile's up_ and
# scan_out pins, since synthesis may merge a clamp into the gate behind it.
for {set t 4} {$t < 8} {incr t} {
  set enable [cells_named "^u_clamp_enable$t\[./\]"]
  if {[llength $enable] == 0} {
    error "no clamp enable register u_clamp_enable$t"
  }
  set clamps [cells_named "^u_clamp_(up|scan)$t\[./\]"]
  set by_name [llength $clamps]
  set pins 0
  set and_gates 0
  foreach iterm [[$block findInst u_tile$t] getITerms] {
    if {![regexp {^(up_|scan_out)} [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL"} {
      continue
    }
    incr pins
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {$load != $iterm} {
        lappend loads [$load getInst]
      }
    }
    if {[llength $loads] == 1 && [string match AND2* [[[lindex $loads 0] getMaster] getName]]} {
      incr and_gates
    }
    lappend clamps {*}$loads
  }
  puts "u_tile$t: $by_name clamp cells by name; $and_gates of $pins up_ and scan_out pins meet a lone AND gate"
  lassign [tile_box $t] x0 y0 x1 y1
  constrain band_clamps$t $x0 $clamp_rows_bottom $x1 $band_top [concat $clamps $enable]
}

# Keep the phase ring and the beat phase register in the middle of the center, in the band.
# beat_phase selects the output of all four pair nodes, whose result returns to the center's
# merge in the same cycle, so a register placed toward one side lengthens the far side's hops.
set center_middle [expr {([floorplan_value center_x0] + [floorplan_value center_x1]) / 2.0}]
set phase_bottom [expr {$band_top - 32 * 0.27}]
constrain phase [expr {$center_middle - 3.0}] $phase_bottom [expr {$center_middle + 3.0}] \
  [expr {$phase_bottom + 8 * 0.27}] [cells_named {^u_control[./](beat_phase|phase)}]
