# Spine band tracks

# Count each band segment's M2, M4 and M6 wires against the adjusted tracks, from the
# global routes, and return the worst share of a layer outside the center
proc report_band_tracks {} {
  set block [ord::get_db_block]
  set band_bottom [floorplan_value band_bottom]
  set band_top [floorplan_value band_top]
  set adjustment 0.25
  set tech [[ord::get_db] getTech]
  foreach layer_name {M2 M4 M6} {
    set layer [$tech findLayer $layer_name]
    set tracks($layer_name) 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
      if {$y >= [ord::microns_to_dbu $band_bottom] && $y < [ord::microns_to_dbu $band_top]} {
        incr tracks($layer_name)
      }
    }
    set capacity($layer_name) [expr {$tracks($layer_name) * (1.0 - $adjustment)}]
  }

  # Cut the band at every gcell edge and count the guides on M2, M4 and M6 that cross each cut
  set cuts [lsort -integer -unique [[$block getGCellGrid] getGridX]]
  foreach layer_name {M2 M4 M6} {
    foreach x $cuts {
      set crossing($layer_name,$x) 0
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      set layer_name [[$guide getLayer] getName]
      if {$layer_name ni {M2 M4 M6}} {
        continue
      }
      set box [$guide getBox]
      if {[$box yMax] <= [ord::microns_to_dbu $band_bottom] || [$box yMin] >= [ord::microns_to_dbu $band_top]} {
        continue
      }
      foreach x $cuts {
        if {$x > [$box xMin] && $x < [$box xMax]} {
          incr crossing($layer_name,$x)
        }
      }
    }
  }

  # Name the segments under tiles, channels, the center and the ends
  set segments {}
  set x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  for {set t 0} {$t < 8} {incr t} {
    lassign [tile_box $t] x0 y0 x1 y1
    lappend segments [list [expr {$t == 0 ? "west_end" : ($t == 4 ? "center" : "channel[expr {$t - 1}]$t")}] $x $x0]
    lappend segments [list tile$t $x0 $x1]
    set x $x1
  }
  lappend segments [list east_end $x [ord::dbu_to_microns [[$block getCoreArea] xMax]]]

  say ""
  say [format "band tracks from y %.2f to %.2f um: M4 %d, M6 %d; after the %.2f adjustment M4 %.0f, M6 %.0f" \
    $band_bottom $band_top $tracks(M4) $tracks(M6) $adjustment $capacity(M4) $capacity(M6)]
  say "M2 wires are counted apart: the band's cells need M2, so long wires should not use it"
  say [format "%-10s %16s %8s %8s %8s %8s %8s %8s" segment x_um M2_wires M4_wires M6_wires M4_pct M6_pct both_pct]
  set worst 0.0
  foreach segment $segments {
    lassign $segment name x0 x1
    set most(M2) 0
    set most(M4) 0
    set most(M6) 0
    set most_both 0
    foreach x $cuts {
      set xu [ord::dbu_to_microns $x]
      if {$xu < $x0 || $xu > $x1} {
        continue
      }
      foreach layer_name {M2 M4 M6} {
        set most($layer_name) [expr {max($most($layer_name), $crossing($layer_name,$x))}]
      }
      set most_both [expr {max($most_both, $crossing(M4,$x) + $crossing(M6,$x))}]
    }
    set m4 [expr {100.0 * $most(M4) / $capacity(M4)}]
    set m6 [expr {100.0 * $most(M6) / $capacity(M6)}]
    set both [expr {100.0 * $most_both / ($capacity(M4) + $capacity(M6))}]
    if {$name != "center"} {
      set worst [expr {max($worst, $m4, $m6)}]
    }
    say [format "%-10s %7.1f-%-8.1f %8d %8d %8d %8.1f %8.1f %8.1f" $name $x0 $x1 $most(M2) $most(M4) $most(M6) $m4 $m6 $both]
  }
  say [format "worst band segment, the center left out: %.1f %% of a layer's adjusted tracks (limit 65 %%)" $worst]

  return $worst
}
