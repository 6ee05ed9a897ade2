# Muskingum-MCS top, timing views

set constraints_dir [file dirname [info script]]
set sclk_period 1111
source [file join $constraints_dir sclk.sdc]

# Set no input drivers here. A driver on the clock port would add its delay to every arc of the view, and
# the chip drives the block's ports with cells of its own. scan_en and scan_mode are free, as in the
# layout, so that the view serves the functional and the shift modes.

source [file join $constraints_dir mcs_top_budgets.sdc]
source [file join $constraints_dir mcs_top_ports.sdc]
source [file join $constraints_dir mcs_top_reset.sdc]
