# Hop timing between the tiles and the center

# Tabulate the worst setup slack through each tile's up_ pins and into its
# down_won pins, and hold slack too once the fast corner is loaded
proc hop_table {title {with_hold 0}} {
  say ""
  say "hop paths, $title (slack, ns)"
  set columns [list up_setup down_setup]
  if {$with_hold} {
    lappend columns up_hold down_hold
  }
  say [format "%-8s [string repeat { %10s} [llength $columns]]" tile {*}$columns]
  foreach delay [expr {$with_hold ? {max min} : {max}}] {
    for {set t 0} {$t < 8} {incr t} {
      set up [find_timing_paths -through [get_pins u_tile$t/up_*] -path_delay $delay -group_path_count 1]
      set down [find_timing_paths -to [get_pins u_tile$t/down_won*] -path_delay $delay -group_path_count 1]
      foreach paths [list $up $down] {
        lappend slack($t) [expr {[llength $paths] ? [format %.3f [expr {[get_property [lindex $paths 0] slack] / 1000.0}]] : "none"}]
      }
    }
  }
  for {set t 0} {$t < 8} {incr t} {
    say [format "%-8s [string repeat { %10s} [llength $columns]]" u_tile$t {*}$slack($t)]
  }
  say [format "worst setup slack: %.3f ns, total negative: %.1f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  if {$with_hold} {
    say [format "worst hold slack: %.3f ns" [expr {[sta::worst_slack_cmd min] * 1e9}]]
  }
}

# Write the worst up_ and down_won paths of the end tiles in full, and the
# ten worst up_ endpoints of each as a list
proc hop_paths {suffix} {
  global stage_dir
  foreach t {0 7} {
    report_checks -through [get_pins u_tile$t/up_*] -path_delay max -format full_clock_expanded -digits 1 \
      > $stage_dir/hop_tile${t}_up_$suffix.rpt
    report_checks -through [get_pins u_tile$t/up_*] -path_delay max -group_path_count 10 \
      -endpoint_path_count 1 -format end -digits 1 >> $stage_dir/hop_tile${t}_up_$suffix.rpt
    report_checks -to [get_pins u_tile$t/down_won*] -path_delay max -format full_clock_expanded -digits 1 \
      > $stage_dir/hop_tile${t}_down_$suffix.rpt
  }
}
