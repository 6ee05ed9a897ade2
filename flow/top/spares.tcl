# Top spare cells

source [file join [file dirname [info script]] common.tcl]
source $common_dir/spares.tcl
read_db $::env(IN_DB)
read_slow_views
source $platform/setRC.tcl
read_constraints $::env(FUNC_SDC)
set_top_routing
set block [ord::get_db_block]

set band_bottom [floorplan_value band_bottom]
set band_top [floorplan_value band_top]
set strip_bottom [floorplan_value strip_bottom]
set center_x0 [floorplan_value center_x0]
set center_x1 [floorplan_value center_x1]

# Lay full islands in the center, two at the north edge and two at the south edge
# The north pair sits between the AHB-Lite input buffers and the response outputs,
# for a change to the bus interface. The south pair sits among the select registers
# and their D cones over the crossbar pins.
set islands {}
set center_middle [expr {($center_x0 + $center_x1) / 2.0}]
set eighth [expr {($center_x1 - $center_x0) / 8.0}]
foreach {name x y} [list \
    center_n0 [expr {$center_middle - $eighth}] [expr {$strip_bottom - 4.0}] \
    center_n1 [expr {$center_middle + $eighth}] [expr {$strip_bottom - 4.0}] \
    center_s0 [expr {$center_middle - 2 * $eighth}] [expr {$band_bottom + 8.0}] \
    center_s1 [expr {$center_middle + 2 * $eighth}] [expr {$band_bottom + 8.0}]] {
  lappend islands $name full $x $y 4.5
}

# Lay a full island under each pair node, whose region ends 48 rows under the band's top
set pair_bottom [expr {$band_top - 48 * 0.27}]
for {set p 0} {$p < 4} {incr p} {
  set inner [expr {$p < 2 ? 2 * $p + 1 : 2 * $p}]
  lassign [tile_box $inner] x0 y0 x1 y1
  lappend islands pair$p full [expr {($x0 + $x1) / 2.0}] [expr {$pair_bottom - 3.0}] 4.5
}

# Lay a small island in the band under the middle of tiles 0, 2, 5 and 7, whose spans have
# no pair node, so that no point of the band is more than 41 um from an island
set clamp_rows_bottom [expr {$band_top - 8 * 0.27}]
foreach t {0 2 5 7} {
  lassign [tile_box $t] x0 y0 x1 y1
  lappend islands band$t small [expr {($x0 + $x1) / 2.0}] [expr {$clamp_rows_bottom - 1.5}] 3.0
}

# Lay a small island beside the clamp enable register of each switched tile, four rows
# under the clamp rows, or under the pair region where that register lies above it
foreach t {4 5 6 7} {
  lassign [tile_box $t] x0 y0 x1 y1
  set enable_x {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_clamp_enable$t\[./\]" [$inst getName]]} {
      set box [$inst getBBox]
      lappend enable_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  if {[llength $enable_x] == 0} {
    error "no cells of u_clamp_enable$t"
  }
  set x [expr {[tcl::mathop::+ {*}$enable_x] / [llength $enable_x]}]
  set y [expr {$clamp_rows_bottom - 1.5}]
  set region [$block findRegion pair[expr {$t / 2}]]
  foreach box [$region getBoundaries] {
    if {$x > [ord::dbu_to_microns [$box xMin]] - 2.0 && $x < [ord::dbu_to_microns [$box xMax]] + 2.0} {
      set y [expr {$pair_bottom - 3.0}]
    }
  }

  # Keep clear of the pair island and of the island under the tile's middle
  set middle [expr {($x0 + $x1) / 2.0}]
  if {abs($x - $middle) < 5.0} {
    set x [expr {$x < $middle ? $middle - 5.0 : $middle + 5.0}]
  }
  lappend islands clamp$t small $x $y 3.0
}

# Lay a gate island in the north strip over the middle of each tile
# These serve the link port buffers and the link clamps of tiles 4 to 7, which lie
# within 18 um of them, where the request side has about 50 ps to spare at 900 MHz.
for {set t 0} {$t < 8} {incr t} {
  lassign [tile_box $t] x0 y0 x1 y1
  lappend islands strip$t gates [expr {($x0 + $x1) / 2.0}] [expr {$strip_bottom + 4 * 0.27}] 4.5
}

add_spare_pool $islands sclk
report_spare_islands $islands
check_placement -verbose

write_stage spares

# Report the pool and setup on the placement estimate
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
    incr spares
  }
}
puts "spares: $spares"
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
