# Tile spare cells

set flow_dir [file normalize [file dirname [info script]]/..]
read_db $::env(IN_DB)
source $flow_dir/common/kit.tcl
source $flow_dir/common/spares.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Lay a small island under each lane's link pins, 4 um from the north edge
# Each lane's ingress registers, req_ready among them, sit under its own pins, so a
# change made in every lane finds a spare within about 10 um in each.
set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_x0}]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_y0}]
set islands {}
set lane_pitch [expr {$core_width / 8.0}]
for {set lane 0} {$lane < 8} {incr lane} {
  lappend islands lane$lane small [expr {$core_x0 + ($lane + 0.5) * $lane_pitch}] \
    [expr {$core_y0 + $core_height - 4.0}] 2.5
}

# Lay full islands across the middle and small ones across the south, four of each
# The middle row serves the residue, count and weight registers, and the south row the
# tile tree and the loop bus registers. No cell of the core is then more than 18.1 um
# from an island.
foreach {row kit width} {middle full 4.5 south small 3.0} fraction {0.5 0.1667} {
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {$core_x0 + $core_width * (2 * $column + 1) / 8.0}]
    set y [expr {$core_y0 + $core_height * $fraction}]
    lappend islands $row$column $kit $x $y $width
  }
}

add_spare_pool $islands sclk
report_spare_islands $islands
check_placement -verbose

# Save the placement with its spares
write_db $out_dir/mcs_tile.odb
write_def $out_dir/mcs_tile.def
write_verilog $out_dir/mcs_tile.v

# Report size and setup timing in the functional mode
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
source $flow_dir/tile/report.tcl
