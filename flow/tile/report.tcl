# Tile reports of one stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells by kind
set counts [dict create all 0 physical 0 flop 0 gate 0 buffer 0 slvt 0 spare 0 tie 0]
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr counts all
  if {[string match spare_* [$inst getName]]} {
    dict incr counts [expr {[string match *_tie [$inst getName]] ? "tie" : "spare"}]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
    continue
  }
  if {[string match SDFH* $name] || [string match DFF* $name]} { dict incr counts flop }
  if {[string match ICG* $name]} { dict incr counts gate }
  if {[string match BUF* $name]} { dict incr counts buffer }
  if {[string match *_SL $name]} { dict incr counts slvt }
}
set cells [expr {[dict get $counts all] - [dict get $counts physical]}]
set report [open $out_dir/summary.rpt w]
puts $report [format "instances %d, cells without taps, fill and decap %d, flip-flops %d, clock gates %d, buffers %d, SLVT %.1f%%" \
  [dict get $counts all] $cells [dict get $counts flop] [dict get $counts gate] [dict get $counts buffer] \
  [expr {100.0 * [dict get $counts slvt] / $cells}]]

# Report area and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "spares %d with %d tie cells, %.2f um2 (%.2f%% of the core)" \
  [dict get $counts spare] [dict get $counts tie] $spare_area \
  [expr {100.0 * $spare_area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]
close $report
report_design_area >> $out_dir/summary.rpt
report_cell_usage -verbose > $out_dir/cell_usage.rpt

# Report setup timing in the functional mode
report_worst_slack -max -digits 1 >> $out_dir/summary.rpt
report_wns -digits 1 >> $out_dir/summary.rpt
report_tns -digits 1 >> $out_dir/summary.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $out_dir/summary.rpt
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout} -digits 1 > $out_dir/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
check_setup -verbose > $out_dir/check_setup.rpt

# Print the summary into the log
set report [open $out_dir/summary.rpt]
puts [read $report]
close $report
