# Block reset

# Bound rst_n to one period, because it is asserted asynchronously and only the two-stage synchronizer,
# which times the release, captures it.
set_max_delay -ignore_clock_latency $sclk_period -from [get_ports rst_n]

# Drop the hold check of rst_n, which is asserted at any time and released only through the synchronizer
set_false_path -hold -from [get_ports rst_n]
