# Tile scan flip-flops

set flow_dir [file normalize [file dirname [info script]]/..]
read_db $::env(IN_DB)
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan_swap.tcl
set out_dir $::env(OUT_DIR)

# Swap every flip-flop for its scan twin
# Clock gates keep their own test enable on scan_en.
read_sdc $::env(SDC_FILE)
swap_scan_flops scan_en
global_connect
report_design_area

# Save the scan netlist
file mkdir $out_dir
write_db $out_dir/mcs_tile.odb
write_def $out_dir/mcs_tile.def
write_verilog $out_dir/mcs_tile.v
