# Muskingum-MCS top at the 800 MHz grade
# The bump feed points are generated from the floorplan by flow/top/write_bumps.tcl
include = ["signoff/mcs_top.limits.toml", "build/mcs_top/floorplan/mcs_top_bumps.toml"]
design = "design.json"

[vars]
tile_views = "build/mcs_tile/views"

[files]
synth = "build/mcs_top/synth/mcs_top.v"
def = "build/mcs_top/final/mcs_top.def"
gds = "build/mcs_top/final/mcs_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcs_top_func.sdc"]

[[mode]]
name = "func_sw_off"
sdc = ["constraints/mcs_top_func_sw_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcs_top_shift.sdc"]

# Hardened tile, eight copies
[[macro]]
name = "mcs_tile"
lef = "$tile_views/mcs_tile.lef"
gds = "build/mcs_tile/final/mcs_tile.gds"
lib = { slow = "$tile_views/mcs_tile_SS.lib", typical = "$tile_views/mcs_tile_TT.lib", fast = "$tile_views/mcs_tile_FF.lib" }
# Each copy counts with the tile's own power at 800 MHz, named so that a run of the other grade beside it is never taken
report = "build/signoff/mcs_tile/report.json"

# Block reset: asserted asynchronously, released through mcs_reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "func_sw_off"]
reason = "outside pin, asserted asynchronously; it reaches only the clear pins of the two-stage reset synchronizer"

# In the shift mode rst_n is held high by case analysis, as a test holds it, so it crosses nothing there

# Scan flip-flops and chains come with the layout; the RTL's scan ports are tied or unread
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flip-flops for scan flip-flops and stitches the chains"

# AHB-Lite pins that the register map does not use; every HWDATA bit is read by the drop mask
[[allow]]
what = "unread_input"
names = ["HADDR[0]", "HADDR[1]", "HSIZE", "HTRANS[0]"]
reason = "word access only: HSIZE and HADDR[1:0] are ignored, and HTRANS[1] alone tells a transfer"

# Clock gates of every lane under the block and switched resets, and on the RTL the winner registers of every tile
[[extra_bench]]
top = "mcs_gating_tb"
files = ["tests/gating/mcs_gating_pkg.sv", "tests/gating/mcs_gate_probe.sv", "tests/gating/mcs_winner_probe.sv", "tests/gating/mcs_drop_probe.sv", "tests/gating/mcs_gating_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +verilator+rand+reset+2 +verilator+seed+2"]

# Each fault must fail the bench: a one-cycle ERROR response, and each of the three
# reset and clamp repairs of the link taken back
[[fault]]
patch = "tests/faults/one_cycle_error.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ready_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_under_clamp.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/restart_clamped.patch"
fails = "bench"

# Power at the sustained workload, a quarter below release 1.0's 35.4 mW
[[goal]]
figure = "power_mw"
max = 26.5
