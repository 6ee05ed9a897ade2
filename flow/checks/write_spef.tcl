# Parasitics of a final layout

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Load the routed database
read_db $::env(IN_DB)
puts "spef: read $::env(IN_DB)"

# Set the kit's wire and via resistances
# The technology LEF gives no cut resistance, so the extraction would take the vias as shorts.
source $platform/setRC.tcl
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {[$cut getResistance] <= 0} {
    error "cut layer $layer has no resistance"
  }
}

# Extract every net against the kit's rules
# ASAP7 has one set of rules, so the same file serves the slow and the fast corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -exact -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
puts "spef: wrote $::env(OUT_SPEF)"
