# Power of the spare cells against their level

set level $::env(LEVEL)
set corner $::env(CORNER)
file mkdir $::env(OUT_DIR)
puts "spare power: $level at $corner, period $::env(PERIOD) ps"

if {[catch {
  # Read the cells of the corner in every threshold flavor
  set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz
                   SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
      read_liberty $liberty_dir/asap7sc7p5t_[format $group ${vt}_${corner}_nldm]
    }
  }
  if {$level eq "mcs_top"} {
    read_liberty $::env(TILE_LIB)
  }
  read_verilog $::env(NETLIST)
  link_design $level
  read_spef $::env(SPEF)

  # Clock the level on its built tree; inputs toggle at the default rate
  set ::clock_tree_built 1
  create_clock -name sclk -period $::env(PERIOD) [get_ports sclk]
  set_propagated_clock [all_clocks]

  # Hold the tie nets at 0, which the timer would otherwise toggle at the default rate
  set ties [get_cells spare_*_tie]
  set tie_pins [get_pins -of_objects $ties -filter "direction == output"]
  set_case_analysis 0 $tie_pins
  set_power_activity -pins $tie_pins -activity 0 -duty 0

  set spares [get_cells spare_*]
  if {[llength $spares] == 0} {
    error "no spare cells in $level"
  }
  set flops [get_cells -filter "ref_name =~ SDFH*" spare_*]
  set gates [get_cells -filter "ref_name =~ ICG*" spare_*]
  puts "spare power: [llength $spares] spares and tie cells, [llength $flops] flip-flops, [llength $gates] clock gates"

  # Report the spares' power by group, in uW
  foreach {name cells} [list all $spares clocked [concat $flops $gates]] {
    set file [file join $::env(OUT_DIR) spare_power_$name.rpt]
    report_power -instances $cells -digits 6 > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    set internal 0.0
    set switching 0.0
    set leakage 0.0
    foreach line [split $text "\n"] {
      if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(spare_\S+)\s*$} $line -> i s l t inst]} {
        set internal [expr {$internal + $i}]
        set switching [expr {$switching + $s}]
        set leakage [expr {$leakage + $l}]
      }
    }
    if {$internal + $switching + $leakage == 0.0} {
      error "no power read for the $name spares"
    }
    puts [format "spare power: %-8s internal %8.3f uW, switching %8.3f uW, leakage %8.4f uW" $name \
      [expr {$internal * 1e6}] [expr {$switching * 1e6}] [expr {$leakage * 1e6}]]
  }
} message]} {
  puts "spare power: FAIL, $message"
  exit 1
}
