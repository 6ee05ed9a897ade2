# Muskingum-MCS tile, functional mode, 800 MHz grade

set sclk_period 1250
source [file join [file dirname [info script]] mcs_tile_func_mode.sdc]
