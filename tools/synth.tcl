# Synthesis of one level at the slow corner

# Take the level, the output folder, the Liberty folder, and optionally the RTL folder and the tile's view
lassign $argv top out_dir lib_dir rtl_dir tile_view
if {$rtl_dir eq ""} {
    set rtl_dir rtl
}
file mkdir $out_dir
puts "synth: $top from $rtl_dir into $out_dir"

set_thread_count 4

# Read the SS libraries of the three thresholds, then the tile's own view
foreach vt {RVT LVT SLVT} {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib]]
}
if {$top eq "mcs_top" && $tile_view ne ""} {
    puts "synth: tile timing from $tile_view"
    read_liberty $tile_view
}
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]

# Bar what the layout flow bars, the scan flip-flops that the layout swaps in, and flip-flops without a
# scan twin. Only the top's reset synchronizer may take the asynchronous flip-flop, which is not scanned.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
if {$top ne "mcs_top"} {
    lappend barred DFFASRHQN*
}
set_dont_use $barred

# Keep registers as written, with their names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Build each level flat, where registers keep their full names. At the top keep the reset synchronizer,
# the clamps, the clamp enables and the pair nodes whole, so that rst_n reaches only the synchronizer,
# each clamp stays a gate of its own on the always-on side, and the layout finds them by name.
if {$top eq "mcs_top"} {
    set_keep_hierarchy {mcs_reset_sync mcs_clamp mcs_clamp_enable mcs_pair_merge}
}

# Read the RTL, package first
set sources [lsort [glob $rtl_dir/*.sv]]
set packages [lsearch -all -inline $sources *_pkg.sv]
set sources [concat $packages [lsearch -all -inline -not $sources *_pkg.sv]]
if {$top eq "mcs_top"} {
    read_rtl -top $top -blackbox mcs_tile $sources
} else {
    read_rtl -top $top $sources
}

read_sdc -read_dir /opt/signoff constraints/${top}_func_900.sdc

# Keep the clock gates that the RTL instantiates
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort high -stages $out_dir/stages -removed $out_dir/removed.txt
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/timing.txt

# Count cells by threshold; the specification allows at most 35% SLVT
set cells [get_cells *]
set total [llength $cells]
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell $cells {
    set flavor other
    regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavor
    dict incr counts $flavor
}
set slvt_pct [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set summary [format "cells %d  RVT %d  LVT %d  SLVT %d (%.1f%%)  other %d" $total \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] $slvt_pct [dict get $counts other]]
puts "synth: $summary"
set report [open $out_dir/thresholds.txt w]
puts $report $summary
close $report
if {$slvt_pct > 35.0} {
    error "SLVT cells are [format %.1f $slvt_pct]% of the netlist, over the 35% limit"
}

write_netlist -flat -paths $out_dir/$top.v
