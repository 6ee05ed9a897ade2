# Constraints of one mode

source [file join [file dirname [info script]] session.tcl]

# Write the mode with its port delays resolved on this layout
write_sdc -digits 4 $::env(OUT_FILE)
puts "handoff: wrote $::env(OUT_FILE)"
