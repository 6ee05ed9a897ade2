# Top power grid

set block [ord::get_db_block]

# Connect supplies, the switched tiles to VDD_SW by instance
# A pin takes the first rule that matches it, so the switched tiles come first.
add_global_connection -net VDD_SW -inst_pattern {^u_tile[4-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Check each tile's supply nets
for {set t 0} {$t < 8} {incr t} {
  set expected [expr {$t < 4 ? "VDD" : "VDD_SW"}]
  foreach iterm [[$block findInst u_tile$t] getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set name [expr {$net == "NULL" ? "none" : [$net getName]}]
    if {$pin == "VDD" && $name != $expected || $pin == "VSS" && $name != "VSS"} {
      error "u_tile$t/$pin is on $name"
    }
  }
}

# Give the grid the switched supply as a second power net
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# Find the switched tiles' span
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set switched_x0 [lindex [tile_box 4] 0]
set switched_x1 [lindex [tile_box 7] 2]

# Count the straps whose centers fall inside the switched span
proc switched_straps {offset pitch} {
  global core_x0 switched_x0 switched_x1
  set first [expr {int(ceil(($switched_x0 + 1.0 - $core_x0 - $offset) / $pitch))}]
  set last [expr {int(floor(($switched_x1 - 1.0 - $core_x0 - $offset) / $pitch))}]
  return [list [expr {$offset + $first * $pitch}] [expr {$last - $first + 1}]]
}

# Build the top grid over the whole core
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER

# Rails in the rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}

# M7: VDD and VSS everywhere, VDD_SW between them over the switched tiles
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 3.056 -pitch 10.8 -offset 1.35 -nets {VDD VSS}
lassign [switched_straps 8.55 10.8] offset count
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset $offset -number_of_straps $count \
  -nets {VDD_SW}

# M8: VDD_SW straps are kept only where they meet VDD_SW straps of M7 and M9
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0 -nets {VDD VSS VDD_SW}

# M9: as M7, for the bumps
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 12.0 -offset 2.0 -nets {VDD VSS}
lassign [switched_straps 10.0 12.0] offset count
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 12.0 -offset $offset -number_of_straps $count \
  -nets {VDD_SW}

# Connect the layers; V6 and V8 get wider cut pitches, which the kit's spacing rules need
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the tiles' M6 supply pins from M7
define_pdn_grid -name tiles -macro -cells mcs_tile -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
