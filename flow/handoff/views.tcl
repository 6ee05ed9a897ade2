# Timing view of one corner

source [file join [file dirname [info script]] session.tcl]

# Write the view under the library name that the top reads
write_timing_model -library_name ${design}_$corners $::env(OUT_FILE)
puts "handoff: wrote $::env(OUT_FILE)"
