# Muskingum-MCS tile at the 800 MHz grade
include = "signoff/mcs_tile.limits.toml"
design = "designs/mcs_tile.json"

[files]
synth = "build/mcs_tile/synth/mcs_tile.v"
def = "build/mcs_tile/final/mcs_tile.def"
gds = "build/mcs_tile/final/mcs_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcs_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcs_tile_shift.sdc"]

# Loop beats: the tile keeps its 350 ps, and the hop, the pair node and the center merge take the rest
[[timing.port]]
name = ["up_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Link layer: the top's 560 ps outside the block, its port buffer and, on an input, its hold buffers
[[timing.port]]
name = ["req_*", "gnt_*"]
modes = ["func"]
input_ns = [0.0, 0.66]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Won bits, slot, reset, tile number and scan, all from registers of the top, with the tile's 650 ps
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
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

# Scan flip-flops and chains come with the layout; the RTL's scan ports are tied
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flip-flops for scan flip-flops and stitches the chains"

# Clock gates and, on the RTL, winner registers of the tile alone, driven at its own ports in place of the top
[[extra_bench]]
top = "mcs_gating_tb"
files = ["tests/gating/mcs_gating_pkg.sv", "tests/gating/mcs_gate_probe.sv", "tests/gating/mcs_winner_probe.sv", "tests/gating/mcs_gating_tb.sv"]
defines = ["GATING_TILE"]
plusargs = ["+seed=1", "+seed=2 +verilator+rand+reset+2 +verilator+seed+2"]

# Power at the sustained workload, a quarter below release 1.0's 3.92 mW
[[goal]]
figure = "power_mw"
max = 2.94
