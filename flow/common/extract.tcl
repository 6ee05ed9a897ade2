# Extraction for timing

# Extract the routed wires for timing with the command that the router keeps for it.
# The hook is required: a report on estimated wires would pass for an extracted one.
proc extract_for_timing {} {
  if {![info exists ::env(HOOK_EXTRACT)] || $::env(HOOK_EXTRACT) eq ""} {
    error "HOOK_EXTRACT is not set, so the wires cannot be extracted"
  }
  puts "extraction: $::env(HOOK_EXTRACT)"
  uplevel #0 [list source $::env(HOOK_EXTRACT)]
}
