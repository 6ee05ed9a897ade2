# Deliberate test bug: the clock gates' enables cut from timing

source [file join [file dirname [info script]] .. .. constraints mcs_tile_func.sdc]
set_false_path -to [get_pins -hierarchical *u_icg/ENA]
