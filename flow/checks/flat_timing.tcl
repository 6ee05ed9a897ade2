# Flat timing of the top and its tiles

set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set setup_bar $::env(SETUP_BAR)
set hold_bar $::env(HOLD_BAR)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "mcs_top"}]
set tiles [expr {$level eq "mcs_top" ? {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7} : {}}]
file mkdir $out_dir
puts "flat timing: $level, mode $mode, corner $corner"

if {[catch {
  # Read the cells of the corner in every threshold flavor
  set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz
                   SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
      read_liberty $liberty_dir/asap7sc7p5t_[format $group ${vt}_${corner}_nldm]
    }
  }

  # Link both levels' final netlists, or the tile's alone
  read_verilog $::env(TILE_NETLIST)
  if {$level eq "mcs_top"} {
    read_verilog $::env(TOP_NETLIST)
  }
  link_design $level
  puts "flat timing: linked $level with [llength $tiles] tiles"

  # Fail on cells without timing other than fill, decap and taps
  set missing {}
  foreach inst [get_cells -hierarchical *] {
    if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] eq ""
        && ![string match {FILLER*} [get_property $inst ref_name]]
        && ![string match {DECAP*} [get_property $inst ref_name]]
        && ![string match {TAPCELL*} [get_property $inst ref_name]]} {
      lappend missing [get_full_name $inst]
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] cells have no timing view: [lrange $missing 0 4]"
  }

  # Read each level's parasitics, the tile's once for every copy
  if {$level eq "mcs_top"} {
    read_spef $::env(TOP_SPEF)
    foreach tile $tiles {
      read_spef -path $tile $::env(TILE_SPEF)
    }
  } else {
    read_spef $::env(TILE_SPEF)
  }
  puts "flat timing: read parasitics of the top and of [llength $tiles] tiles"

  # Read the mode's constraints on the built tree
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  # Fail on loaded nets that the extraction missed
  # A driver whose net has no load, such as a spare adder carry, has no wires and is only listed.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set channel [open $out_dir/annotation.rpt w]
  puts $channel $annotation
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "parasitic annotation report not understood"
  }
  set unannotated 0
  foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+/\S+)$} $line -> name]} {
      set net [get_nets -of_objects [get_pins $name]]
      if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0} {
        incr unannotated
      }
    }
  }
  puts "flat timing: $listed drivers without parasitics, $unannotated of them with loads"
  if {$unannotated > 0} {
    error "$unannotated loaded drivers have no parasitics, see $out_dir/annotation.rpt"
  }

  # Report the worst five paths of setup and hold
  report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $out_dir/setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 > $out_dir/hold.rpt
  report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $out_dir/setup_end.rpt
  report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $out_dir/hold_end.rpt

  # List the three worst distinct paths of setup and hold
  # A path that recurs in several tiles is listed once, under the tile where it is worst.
  set channel [open $out_dir/worst_paths.rpt w]
  puts $channel [format "%-5s %8s  %-60s %s" check slack_ps startpoint endpoint]
  foreach {check delay} {setup max hold min} {
    set seen {}
    set listed 0
    foreach path [find_timing_paths -path_delay $delay -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      regsub -all {u_tile\d/} "$start $end" {u_tileN/} key
      if {$key in $seen} {
        continue
      }
      lappend seen $key
      puts $channel [format "%-5s %8.1f  %-60s %s" $check [get_property $path slack] $start $end]
      if {[incr listed] == 3} {
        break
      }
    }
  }
  close $channel
} error]} {
  puts "flat timing: ERROR $error"
  puts "flat timing: FAIL $mode $corner"
  exit 1
}

# Sum up setup and hold, in ps as the kit's Liberty gives time
proc figure {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value]} {
    error "no figure in '$text'"
  }
  return $value
}

if {[catch {
  set setup_wns [figure {report_worst_slack -max -digits 1} {worst slack max (\S+)}]
  set setup_tns [figure {report_tns -max -digits 1} {tns max (\S+)}]
  set hold_wns [figure {report_worst_slack -min -digits 1} {worst slack min (\S+)}]
  set hold_tns [figure {report_tns -min -digits 1} {tns min (\S+)}]

  # Find hold at the tiles' own registers, to set against the tile timed alone
  set tile_pins {}
  foreach pin [all_registers -data_pins] {
    if {$level eq "mcs_tile" || [string match u_tile* [get_full_name $pin]]} {
      lappend tile_pins $pin
    }
  }
  set path [find_timing_paths -path_delay min -to $tile_pins -group_path_count 1]
  if {[llength $tile_pins] == 0 || [llength $path] != 1} {
    error "no hold path to the tiles' registers"
  }
  set tile_hold [format %.1f [get_property $path slack]]

  # Time the enable of every clock gate
  # A gate whose enable has no path would gate its registers untimed, so it fails here.
  # A free spare gate, whose enable is on its tie cell, gates nothing and is only counted.
  set enables {}
  set free_spares 0
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins [get_full_name $gate]/ENA]
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[string match *spare_* [get_full_name $gate]] && [llength $drivers] == 1
        && [string match TIELO* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      incr free_spares
      continue
    }
    lappend enables $pin
  }
  puts "flat timing: $free_spares free spare clock gates with their enables tied, not timed"
  if {[llength $enables] == 0} {
    error "no clock gate found"
  }
  set untimed {}
  foreach pin $enables {
    if {[llength [find_timing_paths -path_delay max -to $pin]] == 0
        || [llength [find_timing_paths -path_delay min -to $pin]] == 0} {
      lappend untimed [get_full_name $pin]
    }
  }
  if {[llength $untimed] > 0} {
    error "[llength $untimed] clock gate enables have no timed path: [lrange $untimed 0 4]"
  }
  set gate_setup [format %.1f [get_property [find_timing_paths -path_delay max -to $enables] slack]]
  set gate_hold [format %.1f [get_property [find_timing_paths -path_delay min -to $enables] slack]]
  report_checks -path_delay max -to $enables -group_path_count 3 -fields {slew cap} -digits 1 > $out_dir/gates.rpt
  report_checks -path_delay min -to $enables -group_path_count 3 -fields {slew cap} -digits 1 >> $out_dir/gates.rpt
} error]} {
  puts "flat timing: ERROR $error"
  puts "flat timing: FAIL $mode $corner"
  exit 1
}

# Report the worst path through each net that a metal-only change touched, listed in FLAT_THROUGH_FILE
if {[info exists ::env(FLAT_THROUGH_FILE)] && $::env(FLAT_THROUGH_FILE) ne ""} {
  if {[catch {
    set list_file [open $::env(FLAT_THROUGH_FILE)]
    set nets {}
    foreach name [split [string trim [read $list_file]] \n] {
      set net [get_nets -quiet $name]
      if {[llength $net] != 1} {
        error "net $name of $::env(FLAT_THROUGH_FILE) is not in the netlist"
      }
      lappend nets $net
    }
    close $list_file
    if {[llength $nets] == 0} {
      error "no net in $::env(FLAT_THROUGH_FILE)"
    }
    set channel [open $out_dir/new_paths.rpt w]
    puts $channel [format "%-34s %-5s %9s  %-50s %s" net check slack_ps startpoint endpoint]
    foreach net [lsort [lmap net $nets {get_full_name $net}]] {
      foreach {check delay} {setup max hold min} {
        set path [find_timing_paths -path_delay $delay -through [get_nets $net] -group_path_count 1]
        if {[llength $path] == 0} {
          puts $channel [format "%-34s %-5s %9s" $net $check "untimed"]
          continue
        }
        puts $channel [format "%-34s %-5s %9.1f  %-50s %s" $net $check [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
    close $channel
    puts "flat timing: paths through [llength $nets] new nets in $out_dir/new_paths.rpt"
  } error]} {
    puts "flat timing: ERROR $error"
    puts "flat timing: FAIL $mode $corner"
    exit 1
  }
}

set summary [format "%-12s %-3s setup WNS %8s TNS %10s  hold WNS %8s TNS %10s  tile registers' hold %8s ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $tile_hold]
set gate_summary [format "%-12s %-3s %d clock gate enables, setup %8s ps, hold %8s ps" \
  $mode $corner [llength $enables] $gate_setup $gate_hold]
set channel [open $out_dir/summary.rpt w]
puts $channel $summary
puts $channel $gate_summary
close $channel
puts "flat timing: $summary"
puts "flat timing: $gate_summary"

# Hold the slacks to the specification's bars for the mode's grade
set misses {}
if {$setup_wns < $setup_bar} {
  lappend misses "setup $setup_wns ps below $setup_bar ps"
}
if {$hold_wns < $hold_bar} {
  lappend misses "hold $hold_wns ps below $hold_bar ps"
}
if {[llength $misses] > 0} {
  puts "flat timing: FAIL $mode $corner, [join $misses {, }] (paths in $out_dir)"
  exit 1
}
puts "flat timing: PASS $mode $corner, setup at least $setup_bar ps, hold at least $hold_bar ps"
