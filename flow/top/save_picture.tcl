# Layout picture

# Draw the cells, the tile outlines, the layers asked for (the M9 straps unless told)
# and the cell density if asked, once the layout is read
if {[info exists picture_layout_read]} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible false
  set layers [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : "M9"}]
  foreach layer $layers {
    gui::set_display_controls "Layers/$layer" visible true
  }
  if {[info exists ::env(PICTURE_DENSITY)] && $::env(PICTURE_DENSITY)} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  # Highlight the cells named in a list, one name a line first
  if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    set list [open $::env(PICTURE_HIGHLIGHT)]
    foreach line [split [read $list] "\n"] {
      if {[llength $line] > 0} {
        select -type Inst -name [lindex $line 0] -highlight 0
      }
    }
    close $list
  }
  if {[info exists ::env(PICTURE_AREA)]} {
    save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
  } else {
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
  }
  return
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)
set picture_layout_read 1
gui::show "source [info script]" false
