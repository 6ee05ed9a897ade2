# Muskingum-MCS top, scan shift

set constraints_dir [file dirname [info script]]
set sclk_period 10000
source [file join $constraints_dir sclk.sdc]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on, which bypasses the reset synchronizer and takes the clamp enables from scan_clamp
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_clamp at 0, the setting that tests every tile. It is static through a test, and at 1 the
# clamps hold the switched chains' outputs at 0, which leaves only a subset of these paths.
set_case_analysis 0 [get_ports scan_clamp]
# Hold rst_n high, as a test does through every shift. Left free, its removal check at the reset
# synchronizer would take a string of hold buffers that the functional recovery check then pays for.
set_case_analysis 1 [get_ports rst_n]

source [file join $constraints_dir input_drivers.sdc]

# Give every port half the shift period
set link_budget [expr {$sclk_period / 2}]
set xbar_budget $link_budget
set ahb_budget $link_budget
set control_budget $link_budget
set test_budget $link_budget
source [file join $constraints_dir mcs_top_ports.sdc]
