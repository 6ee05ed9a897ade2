# Muskingum-MCS tile, scan shift

set constraints_dir [file dirname [info script]]
set sclk_period 10000
source [file join $constraints_dir sclk.sdc]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir input_drivers.sdc]

# Give every port half the shift period
set link_budget [expr {$sclk_period / 2}]
set link_input_budget $link_budget
set loop_out_budget $link_budget
set loop_in_budget $link_budget
set control_budget $link_budget
set test_budget $link_budget
source [file join $constraints_dir mcs_tile_ports.sdc]
