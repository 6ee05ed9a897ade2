# Parasitics of a final layout

read_db $::env(IN_DB)
set design [[ord::get_db_block] getName]
set_thread_count $::env(THREADS)
puts "handoff: read $design from $::env(IN_DB)"

# Extract with the kit's rules
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Write the wires under each corner's name
# The kit has one set of rules, so every corner gets the same file.
foreach corner [split $::env(SPEF_CORNERS) ,] {
  set file [file join $::env(OUT_DIR) ${design}_$corner.spef]
  write_spef $file
  puts "handoff: wrote $file"
}
