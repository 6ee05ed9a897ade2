# Muskingum-MCS tile, 900 MHz speed grade: the specification's limits
kind = "block"
kit = "asap7"

# Planned size: a ceiling of twice the tile's estimate of 25,000 instances
cells = 50000

[limits]
# 3% at 1.25 times peak power is 2.4% at peak power; the tile's share of it
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

# Scan shift at 100 MHz
[[timing.clock]]
name = ["sclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Functional clock, 900 MHz
[[timing.clock]]
name = ["sclk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

# Same outline as the 800 MHz grade
[[goal]]
figure = "die_area_um2"
max = 4430.0

# Power at the workload: release 1.2's 1.524 mW plus 20%
[[goal]]
figure = "power_mw"
max = 1.83
