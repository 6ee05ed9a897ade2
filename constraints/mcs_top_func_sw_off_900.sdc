# Muskingum-MCS top, tiles 4 to 7 off, 900 MHz grade

source [file join [file dirname [info script]] mcs_top_func_900.sdc]
source [file join [file dirname [info script]] mcs_top_tiles_off.sdc]
