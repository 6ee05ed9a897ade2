# Muskingum-MCS tile, functional mode at the grade's period

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir sclk.sdc]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir input_drivers.sdc]
source [file join $constraints_dir mcs_tile_budgets.sdc]
source [file join $constraints_dir mcs_tile_ports.sdc]
