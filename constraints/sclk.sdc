# Block clock

# Define sclk at the mode's period
create_clock -name sclk -period $sclk_period [get_ports sclk]
set_clock_uncertainty -setup 35 [get_clocks sclk]
set_clock_uncertainty -hold 10 [get_clocks sclk]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
