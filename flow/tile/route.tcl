# Tile routing

set flow_dir [file normalize [file dirname [info script]]/..]
read_db $::env(IN_DB)
source $flow_dir/common/kit.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Route globally and repair on the routes
# Hold keeps the margin of the tree stage, for flat timing at the top.
set hold_margin 10
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Route in detail on M2 to M6
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $out_dir/route_drc.rpt
check_antennas -report_file $out_dir/antenna.rpt

# Save the routed tile
write_db $out_dir/mcs_tile.odb
write_def $out_dir/mcs_tile.def

# Report timing on the global-route estimate in the functional mode
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $flow_dir/tile/report.tcl
report_worst_slack -min -digits 1 >> $out_dir/summary.rpt
