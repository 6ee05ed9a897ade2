# Muskingum-MCS tile with the req_ready retire qualifier in the metal layers, at the 900 MHz grade
# A trial, not a release: the locked testbench does not know the extra cycle of req_ready low in
# every slot, so the bench, coverage and mutants are not run on it.
include = "signoff/mcs_tile_900.limits.toml"
name = "mcs_tile_trial_900"
design = "designs/mcs_tile_trial_900.json"

[files]
synth = "build/tile_trial/synth/mcs_tile.v"
def = "build/tile_trial/final/mcs_tile.def"
gds = "build/tile_trial/final/mcs_tile.gds"

# Release 2.1's routed tile is the start, copied only when its DEF and GDS equal the release's by digest
[frozen]
start = "build/tile_trial/base/mcs_tile.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the retire qualifier is a metal-only change on the spare cells of release 2.1: it reconnects the LVT AND2x2 of each lane's island and the D pin of each lane's req_ready register by new wiring on M2 to M6, and every cell, its place, the fill and the clock tree stay as they are"

[[mode]]
name = "func"
sdc = ["constraints/mcs_tile_func_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcs_tile_shift.sdc"]

# Loop beats: the tile keeps its 350 ps, and the hop, the pair node and the center merge take the rest
[[timing.port]]
name = ["up_*"]
modes = ["func"]
input_ns = [0.0, 0.761]
output_ns = [0.0, 0.761]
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
input_ns = [0.0, 0.461]
output_ns = [0.0, 0.461]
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
