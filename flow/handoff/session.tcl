# Hand-off session of one corner

set handoff_dir [file normalize [file dirname [info script]]]
read_db $::env(IN_DB)
set design [[ord::get_db_block] getName]
puts "handoff: read $design from $::env(IN_DB)"

# Read the cells of the corner, and the tile's view of it at the top
set ::env(CORNERS) $::env(CORNER)
source [file join $handoff_dir .. common kit.tcl]
if {[info exists ::env(TILE_LIB)] && $::env(TILE_LIB) ne ""} {
  read_liberty $::env(TILE_LIB)
}

# Read the extracted wires
read_spef $::env(SPEF)
puts "handoff: $design at corner $corners with $::env(SPEF)"

# Read constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "handoff: constraints $::env(SDC_FILE)"
