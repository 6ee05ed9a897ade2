# Muskingum-MCS top, functional mode, 900 MHz grade

set sclk_period 1111
source [file join [file dirname [info script]] mcs_top_func_mode.sdc]
