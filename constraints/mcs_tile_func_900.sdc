# Muskingum-MCS tile, functional mode, 900 MHz grade

set sclk_period 1111
source [file join [file dirname [info script]] mcs_tile_func_mode.sdc]
