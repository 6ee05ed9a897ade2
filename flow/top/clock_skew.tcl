# Clock skew of the top at one corner

# Tile-to-center skew is held to 30 ps at each corner, the same bound as the
# tile's own port registers against their mean arrival. Every latency below is
# the midpoint of the early and late arrival, as the port budgets count it.
set skew_budget 30.0

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
set corner $::env(CORNER)
read_db $::env(IN_DB)
read_corner_cells $corner
set tile_lib [file join $::env(TILE_VIEWS) mcs_tile_$corner.lib]
read_liberty $tile_lib
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
source $platform/setRC.tcl
if {$::env(PARASITICS) == "extract"} {
  extract_for_timing
} elseif {$::env(PARASITICS) == "global_route"} {
  stage_hook estimates
  set_top_routing
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

set report [open $stage_dir/clock_skew_$corner.rpt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
say "clock skew at $corner, parasitics: $::env(PARASITICS), budget: $skew_budget ps"

set late_table [clock_tree_table $tile_lib max_clock_tree_path]
set early_table [clock_tree_table $tile_lib min_clock_tree_path]

# Return the midpoint latency of a rising edge at a clock pin
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early == "" || $late == "" || abs($late) > 1e6} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_pin_of {pin} {
  set clock_pins [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"]
  if {[llength $clock_pins] != 1} {
    return ""
  }
  return [lindex $clock_pins 0]
}

# Measure the latency of every register of the top, macros left out
set register_latency [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  dict set register_latency [get_full_name $pin] [latency $pin]
}
set count [dict size $register_latency]
if {$count == 0} {
  error "no register of the top has a clock"
}
set values [dict values $register_latency]
set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
say [format "registers of the top: %d, latency %.1f to %.1f ps, mean %.1f ps" $count \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]

set failures 0

# Compare each tile, its own tree included, with the registers at the other end of its hops
say ""
say "tile-to-center hops (ps): the tile's latency is the top's to its pin plus its own tree at the pin's slew"
say [format "%-8s %8s %8s %8s %8s %8s %10s %10s %8s %8s" tile pin_slew top own tile_total hop_regs reg_min reg_max skew worst]
for {set t 0} {$t < 8} {incr t} {
  set pin [get_pins u_tile$t/sclk]
  set slew [expr {([get_property $pin slew_min_rise] + [get_property $pin slew_max_rise]) / 2.0}]
  set own [expr {([interpolate $early_table $slew] + [interpolate $late_table $slew]) / 2.0}]
  set tile_total [expr {[latency $pin] + $own}]

  set hop_pins {}
  foreach pin_end [concat [get_fanout -flat -endpoints_only -from [get_pins u_tile$t/up_*]] \
                    [get_fanin -flat -startpoints_only -to [get_pins u_tile$t/down_won*]]] {
    set clock_pin [clock_pin_of $pin_end]
    if {$clock_pin != ""} {
      lappend hop_pins $clock_pin
    }
  }
  set hop_latency {}
  foreach hop_pin [lsort -unique [lmap hop_pin $hop_pins {get_full_name $hop_pin}]] {
    if {[dict exists $register_latency $hop_pin]} {
      lappend hop_latency [dict get $register_latency $hop_pin]
    }
  }
  if {[llength $hop_latency] == 0} {
    error "u_tile$t has no hop registers in the top"
  }
  set low [tcl::mathfunc::min {*}$hop_latency]
  set high [tcl::mathfunc::max {*}$hop_latency]
  set hop_mean [expr {[tcl::mathop::+ {*}$hop_latency] / [llength $hop_latency]}]
  set skew [expr {$tile_total - $hop_mean}]
  set worst [expr {max(abs($tile_total - $low), abs($tile_total - $high))}]
  set verdict ""
  if {$worst > $skew_budget} {
    set verdict " over"
    incr failures
  }
  say [format "%-8s %8.1f %8.1f %8.1f %8.1f %8d %10.1f %10.1f %8.1f %8.1f%s" u_tile$t $slew [latency $pin] $own \
    $tile_total [llength $hop_latency] $low $high $skew $worst $verdict]
}

# Compare the registers on port paths with the mean, as the port budgets count from it
say ""
say "registers on port paths against the mean latency of the top's registers (ps)"
set port_registers [dict create]
foreach port [all_inputs] {
  if {[get_full_name $port] == "sclk"} {
    continue
  }
  foreach end [get_fanout -flat -endpoints_only -from $port] {
    set clock_pin [clock_pin_of $end]
    if {$clock_pin != ""} {
      dict set port_registers [get_full_name $clock_pin] [get_full_name $port]
    }
  }
}
foreach port [all_outputs] {
  foreach start [get_fanin -flat -startpoints_only -to $port] {
    set clock_pin [clock_pin_of $start]
    if {$clock_pin != ""} {
      dict set port_registers [get_full_name $clock_pin] [get_full_name $port]
    }
  }
}
set worst 0.0
set worst_pin ""
set port_latency {}
dict for {clock_pin port} $port_registers {
  if {![dict exists $register_latency $clock_pin]} {
    continue
  }
  set value [dict get $register_latency $clock_pin]
  lappend port_latency $value
  if {abs($value - $mean) > $worst} {
    set worst [expr {abs($value - $mean)}]
    set worst_pin "$clock_pin ($port)"
  }
}
if {[llength $port_latency] == 0} {
  say "no register of the top lies on a port path"
} else {
  set verdict ""
  if {$worst > $skew_budget} {
    set verdict " over"
    incr failures
  }
  say [format "port registers: %d, latency %.1f to %.1f ps, worst %.1f ps from the mean at %s%s" \
    [llength $port_latency] [tcl::mathfunc::min {*}$port_latency] [tcl::mathfunc::max {*}$port_latency] \
    $worst $worst_pin $verdict]
}

say ""
if {$failures > 0} {
  say "clock skew at $corner: FAIL, $failures over the budget of $skew_budget ps"
  close $report
  exit 1
}
say "clock skew at $corner: PASS"
close $report
