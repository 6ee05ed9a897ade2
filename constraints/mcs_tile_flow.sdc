# Muskingum-MCS tile, layout at the 900 MHz grade

set constraints_dir [file dirname [info script]]
set sclk_period 1111
source [file join $constraints_dir sclk.sdc]

# Leave scan_en free, so that the shift paths are timed at the functional clock and get hold repair.
# Sign-off's modes hold it.

source [file join $constraints_dir input_drivers.sdc]
source [file join $constraints_dir mcs_tile_budgets.sdc]
source [file join $constraints_dir mcs_tile_ports.sdc]
