# Muskingum-MCS tile, layout at the 900 MHz grade

set constraints_dir [file dirname [info script]]
set sclk_period 1111
source [file join $constraints_dir sclk.sdc]

# Leave scan_en free, so that the shift paths are timed at the functional clock and get hold repair.
# Sign-off's modes hold it.

source [file join $constraints_dir input_drivers.sdc]
source [file join $constraints_dir mcs_tile_budgets.sdc]

# Repair the paths of the fixed shares with 30 ps in hand. They have the same slack at both grades,
# so the 800 MHz target of +25 ps binds them at 900 MHz, where the rest need only meet.
set share_margin 30
set loop_out_budget [expr {$loop_out_budget + $share_margin}]
set loop_in_budget [expr {$loop_in_budget + $share_margin}]
set control_budget $loop_in_budget
set test_budget $loop_in_budget

source [file join $constraints_dir mcs_tile_ports.sdc]
