# Tile placement

set flow_dir [file normalize [file dirname [info script]]/..]
read_db $::env(IN_DB)
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan_stitch.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Place by timing
global_placement -timing_driven -density 0.6

# Stitch four chains by location
stitch_scan_chains scan_in scan_out 4 BUFx2_ASAP7_75t_R

# Buffer the ports and repair slew, load and fanout
# The nets between ports and their buffers are kept as they are, because
# setup repair after the tree otherwise moves the loads of rst_n onto the
# port itself, and sign-off counts such a port as unbuffered.
estimate_parasitics -placement
buffer_ports
set_dont_touch [get_nets [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $port}]]
repair_design

# Legalize
detailed_placement
check_placement -verbose

# Save the placement
write_db $out_dir/mcs_tile.odb
write_def $out_dir/mcs_tile.def
write_verilog $out_dir/mcs_tile.v

# Route globally to measure congestion
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose

# Report size and setup timing in the functional mode
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
source $flow_dir/tile/report.tcl
