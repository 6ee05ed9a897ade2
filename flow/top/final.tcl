# Top fill and final timing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hop_timing.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
read_db $::env(IN_DB)
read_corner_views
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]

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

# Check that every supply pin is joined
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins are on no net"
}

# Save the final layout and its netlist before extraction, which drops the router's patches
write_stage final
write_verilog $stage_dir/mcs_top.v
write_verilog -include_pwr_gnd $stage_dir/mcs_top_pg.v
write_sdc $stage_dir/mcs_top.sdc

# Report timing on extracted wires in the functional mode
extract_for_timing
set report [open $stage_dir/mcs_top_final.rpt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
say "clock balance on extracted wires"
report_clock_balance [clock_tap_groups]
hop_table "SS and FF, extracted" 1
hop_paths final
close $report
file delete $stage_dir/worst_slack.rpt
foreach corner {SS FF} {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1 >> $stage_dir/worst_slack.rpt
  }
}
report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
