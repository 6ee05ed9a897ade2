# Muskingum-MCS tile, timing views

set constraints_dir [file dirname [info script]]
set sclk_period 1111
source [file join $constraints_dir sclk.sdc]

# Set no input drivers here. A driver on the clock port would add its delay to every arc of the view,
# and the top drives the tile pins with cells of its own. scan_en is free, so that the view serves the
# functional and the shift modes.

source [file join $constraints_dir mcs_tile_budgets.sdc]
source [file join $constraints_dir mcs_tile_ports.sdc]
