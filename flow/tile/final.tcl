# Tile fill and final timing

set flow_dir [file normalize [file dirname [info script]]/..]
read_db $::env(IN_DB)
source $flow_dir/common/kit.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Fill the rows, decap first, in every threshold's implant
set fillers {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach vt {R L SL} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Save the final tile and its netlist before extraction
write_db $out_dir/mcs_tile.odb
write_def $out_dir/mcs_tile.def
write_verilog $out_dir/mcs_tile.v
write_verilog -include_pwr_gnd $out_dir/mcs_tile_pg.v
write_sdc $out_dir/mcs_tile.sdc

# Report timing on extracted wires in the functional mode
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
extract_for_timing
source $flow_dir/tile/report.tcl
report_worst_slack -min -digits 1 >> $out_dir/summary.rpt
report_checks -path_delay min -group_path_count 5 -format end > $out_dir/hold.rpt
