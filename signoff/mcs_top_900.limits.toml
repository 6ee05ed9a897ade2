# Muskingum-MCS top, 900 MHz speed grade: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own cells: a ceiling of twice its estimate of 19,000
cells = 38000

[limits]
# 3% at 1.25 times peak power is 2.4% at peak power; the top's share of it
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Scan shift at 100 MHz
[[timing.clock]]
name = ["sclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Functional clock, 900 MHz, with all tiles on and with tiles 4 to 7 off
[[timing.clock]]
name = ["sclk"]
modes = ["func", "func_sw_off"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

# Crossbar selects, received across the array: the same external delay as at 800 MHz
[[timing.port]]
name = ["xbar_*"]
modes = ["func", "func_sw_off"]
input_ns = [0.0, 0.69]
output_ns = [0.0, 0.69]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# Link layer
[[timing.port]]
name = ["req_*", "gnt_*"]
modes = ["func", "func_sw_off"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# AHB-Lite on sclk
[[timing.port]]
name = ["H*"]
modes = ["func", "func_sw_off"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Every other port in the functional modes: reset, scan and test inputs
[[timing.port]]
name = ["*"]
modes = ["func", "func_sw_off"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Every port in scan shift, against the 10 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Sustained workload, all 64 inputs: every requested output grants every slot
[[goal]]
figure = "bench_grant_utilization_pct"
min = 100.0

# Tiles 4 to 7 off: ports 0 to 31 keep full throughput
[[goal]]
figure = "bench_sw_off_grant_utilization_pct"
min = 100.0

# Same outline as the 800 MHz grade
[[goal]]
figure = "die_area_um2"
max = 63600.0

# Power at the workload: release 1.2's 16.24 mW plus 20%
[[goal]]
figure = "power_mw"
max = 19.5
