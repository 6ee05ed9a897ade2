# Placement reports: cells, hop timing and band tracks

set block [ord::get_db_block]
set report [open $stage_dir/mcs_top_place.rpt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

# Count the top's own cells
set own 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr own
  if {[string match "*BUF*" [$master getName]]} {
    incr buffers
  }
}
say "own cells of the top: $own, of them buffers: $buffers"

# Check that every supply pin is joined
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr floating
    }
  }
}
say "supply pins on no net: $floating"

# Check that every port meets a cell of the top, the clock port apart, which the tree buffers
set clock_ports [get_full_name [get_property [get_clocks -quiet *] sources]]
set bare {}
set unread {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [llength [$net getITerms]] == 0} {
    lappend unread [$bterm getName]
    continue
  }
  if {[$bterm getName] in $clock_ports} {
    continue
  }
  set top_cells 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      incr top_cells
    }
  }
  if {$top_cells == 0} {
    lappend bare [$bterm getName]
  }
}
say "ports that meet no cell of the top: [llength $bare] [lrange $bare 0 9]"
say "ports that the netlist leaves unconnected: [llength $unread] [lrange $unread 0 9]"

# Check that the link port cells stayed under their ports
set columns 0
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(req|gnt)_} [$bterm getName]]} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach inst [link_chain $bterm] {
    set cell [$inst getBBox]
    incr columns
    if {abs(([$cell xMin] + [$cell xMax]) / 2 - $port_x) > [ord::microns_to_dbu 1.0]} {
      incr moved
    }
  }
}
say "link port cells: $columns, of them more than 1 um off their port's column: $moved"

# Time the hops at the slow corner
source [file join [file dirname [info script]] hop_timing.tcl]
hop_table "SS, wires estimated from placement"
hop_paths placement

# Route globally and measure the band
source [file join [file dirname [info script]] band_tracks.tcl]
global_route -congestion_iterations 30 -allow_congestion -verbose
report_band_tracks

# Time the hops again on the routed layers
estimate_parasitics -global_routing
hop_table "SS, wires estimated from global routing"
hop_paths global_route

close $report
