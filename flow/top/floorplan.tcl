# Top floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the kit, the tile abstract and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_slow_views
read_verilog $::env(TOP_NETLIST)
link_design mcs_top

set db [ord::get_db]
set block [ord::get_db_block]

# Size the strip from the tile abstract
set tile_master [$db findMaster mcs_tile]
if {$tile_master == "NULL"} {
  error "no mcs_tile abstract was read"
}
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set row_height 0.27
puts "tile abstract: $tile_width x $tile_height um"

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Keep tile origins on both the site and the M5 track grid (0.432 um),
# so that the top's M5 tracks meet the tile's edge pins.
set x_step 0.432
set channel_width [expr {[snap_up [expr {$tile_width + 10.0}] $x_step] - $tile_width}]
set center_width [expr {[snap_up [expr {$tile_width + 60.0}] $x_step] - $tile_width}]
set core_margin_x $x_step
set core_margin_y $row_height
if {$channel_width > 12.0} {
  error "channel of $channel_width um is wider than 12 um"
}

# Stack the band, the tile row and the north strip in whole rows
set band_height [expr {round(25.0 / $row_height) * $row_height}]
set tile_y [expr {$core_margin_y + $band_height}]
set strip_bottom [snap_up [expr {$tile_y + $tile_height}] $row_height]
# One row more than 2 um, since the row over the tiles is cut away
set strip_height [expr {(round(2.0 / $row_height) + 1) * $row_height}]
set core_top [expr {$strip_bottom + $strip_height}]
set die_height [expr {$core_top + $core_margin_y}]

# Leave half a channel at each end, so that every tile has the same surroundings
set tile_x {}
set x [snap_up [expr {$core_margin_x + $channel_width / 2.0}] $x_step]
for {set t 0} {$t < 8} {incr t} {
  lappend tile_x $x
  set x [expr {$x + $tile_width + ($t == 3 ? $center_width : $channel_width)}]
}
set x [expr {$x - $channel_width / 2.0}]
set die_width [expr {[snap_up $x $x_step] + $core_margin_x}]
set center_x0 [expr {[lindex $tile_x 3] + $tile_width}]
set center_x1 [lindex $tile_x 4]

puts [format "die %.3f x %.3f um, aspect %.2f:1" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "channels %.3f um, center %.3f um, ends %.3f um" $channel_width $center_width \
  [expr {[lindex $tile_x 0] - $core_margin_x}]]
puts [format "band %.3f um, tiles at y %.3f, north strip %.3f um from y %.3f" $band_height $tile_y \
  $strip_height $strip_bottom]

# Lay the rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] $core_top]
source $platform/openRoad/make_tracks.tcl

# Record the figures that the later stages and reports use
foreach {name value} [list band_bottom $core_margin_y band_top $tile_y strip_bottom $strip_bottom \
                        strip_top $core_top center_x0 $center_x0 center_x1 $center_x1 \
                        channel_width $channel_width] {
  odb::dbStringProperty_create $block "mcs_$name" $value
}

# Place the tiles in a row, all R0
for {set t 0} {$t < 8} {incr t} {
  set inst [$block findInst u_tile$t]
  if {$inst == "NULL" || [[$inst getMaster] getName] != "mcs_tile"} {
    error "u_tile$t is not an instance of mcs_tile"
  }
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu [lindex $tile_x $t]] [ord::microns_to_dbu $tile_y]
  $inst setPlacementStatus FIRM
  puts [format "u_tile%d at %.3f %.3f" $t [lindex $tile_x $t] $tile_y]
}

# Cut the rows one row and eight sites clear of the tiles, since the rails
# at the tile edges would touch the tile's obstructions.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $x_step \
  -halo_width_y $row_height

source [file join [file dirname [info script]] power_grid.tcl]

# Place the pins once the grid stands, so that the center's ports keep clear of its straps
source [file join [file dirname [info script]] pins.tcl]

write_stage floorplan
