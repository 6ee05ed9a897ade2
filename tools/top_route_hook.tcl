# laypnr hook of the top's routing: far hops on M6

# Ask for the band's long wires west of tile 2 and east of tile 5 on M6, with M5 and M7
# for the turns. These carry the hops of the far pair nodes (tiles 0, 1, 6 and 7), whose
# paths are the longest, and M6 has the wider pitch and less resistance than M4.
set band_top [ord::microns_to_dbu [floorplan_value band_top]]
set west_edge [ord::microns_to_dbu [lindex [tile_box 2] 0]]
set east_edge [ord::microns_to_dbu [lindex [tile_box 5] 2]]
set shortest [ord::microns_to_dbu 40.0]
set far_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set terms [concat [$net getITerms] [$net getBTerms]]
  if {[llength $terms] < 2} {
    continue
  }
  set x0 1e12
  set x1 -1e12
  set in_band 1
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0]
      lassign [$inst getLocation] ix iy
      set x [expr {$ix + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$iy + [$box yMin]}]
    } else {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [$box yMin]
    }
    if {$y > $band_top} {
      set in_band 0
      break
    }
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
  }
  if {!$in_band || [llength [$net getBTerms]] > 0 || $x1 - $x0 < $shortest} {
    continue
  }
  if {$x0 < $west_edge || $x1 > $east_edge} {
    lappend far_nets [$net getName]
  }
}
if {[llength $far_nets] == 0} {
  error "no far hop nets found in the band"
}
set_net_routing -layers M5-M7 [get_nets $far_nets]
puts "far hop nets on M6: [llength $far_nets]"
