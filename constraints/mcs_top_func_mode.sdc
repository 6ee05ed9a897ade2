# Muskingum-MCS top, functional mode at the grade's period

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir sclk.sdc]

# Hold scan shift off in the functional modes
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, so that the reset synchronizer and the registered clamp enables are in use
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraints_dir input_drivers.sdc]
source [file join $constraints_dir mcs_top_budgets.sdc]
source [file join $constraints_dir mcs_top_ports.sdc]
source [file join $constraints_dir mcs_top_reset.sdc]
