# Muskingum-MCS top with ECO 2 (ERROR response) in the metal layers, at the 800 MHz grade
# The bump feed points are generated from the floorplan by flow/top/write_bumps.tcl
include = ["signoff/mcs_top.limits.toml", "build/mcs_top/floorplan/mcs_top_bumps.toml"]
name = "mcs_top_eco2"
design = "eco/design.json"

[vars]
tile_views = "build/mcs_tile/views"

[files]
synth = "build/mcs_top_eco2/synth/mcs_top.v"
def = "build/mcs_top_eco2/final/mcs_top.def"
gds = "build/mcs_top_eco2/final/mcs_top.gds"

# Release 2.1's routed top is the start, copied only when its DEF and GDS equal the release's by digest
[frozen]
start = "build/mcs_top_eco2/base/mcs_top.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "ECO 2 is a metal-only change on the spare cells of release 2.1: it reconnects 18 spares of island center_n1, the HREADYOUT and HRESP port buffers and one scan link by new wiring on M2 to M7, and every cell, its place, the fill, the clock tree and the power grid's layers V7 to M9 stay as they are"

[[mode]]
name = "func"
sdc = ["constraints/mcs_top_func.sdc"]

[[mode]]
name = "func_sw_off"
sdc = ["constraints/mcs_top_func_sw_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcs_top_shift.sdc"]

# Hardened tile, eight copies, release 2.1's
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
reason = "the layout swaps the flip-flops for scan flip-flops and stitches the chains, and ECO 2 stitches its two flip-flops into the chain of scan_out[33]"

# AHB-Lite pins that the register map does not use; every HWDATA bit is read by the drop mask
[[allow]]
what = "unread_input"
names = ["HADDR[0]", "HADDR[1]", "HSIZE", "HTRANS[0]"]
reason = "word access only: HSIZE and HADDR[1:0] are ignored, and HTRANS[1] alone tells a transfer"

# Clock gates of every lane under the block and switched resets, and on the RTL the winner registers of every tile;
# the copy is patched to wait out an ERROR response
[[extra_bench]]
top = "mcs_gating_tb"
files = ["build/eco2/tests/gating/mcs_gating_pkg.sv", "build/eco2/tests/gating/mcs_gate_probe.sv", "build/eco2/tests/gating/mcs_winner_probe.sv", "build/eco2/tests/gating/mcs_drop_probe.sv", "build/eco2/tests/gating/mcs_gating_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +verilator+rand+reset+2 +verilator+seed+2"]

# A one-cycle ERROR response must fail the bench; the fault changes the RTL patch, which make applies again
[[fault]]
patch = "tests/faults/eco2_one_cycle_error.patch"
build = "make eco2-sources"
fails = "bench"

# Metal-only: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Power at the sustained workload, as for the 2.1 top at this grade
[[goal]]
figure = "power_mw"
max = 26.5
