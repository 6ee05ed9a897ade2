# Deliberate test bug: 60 ps more hold uncertainty than the specification's 10 ps

source [file join [file dirname [info script]] .. .. constraints mcs_top_func.sdc]
set_clock_uncertainty -hold 70 [get_clocks sclk]
