# Top netlist with supplies

read_db $::env(IN_DB)
set block [ord::get_db_block]

# Give each supply a port
# The top's supplies enter through its bumps, so its layout has no supply pins, while its
# abstract and the tile's netlist name them as pins. The port is added in this session only.
foreach name {VDD VDD_SW VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "pg netlist: no supply net $name"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
}

write_verilog -include_pwr_gnd $::env(OUT_FILE)
puts "pg netlist: wrote $::env(OUT_FILE) with ports VDD, VDD_SW and VSS"
