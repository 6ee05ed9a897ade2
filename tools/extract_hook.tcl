# Extraction for timing with laypnr

# Extract with the platform's rules and annotate the timer
set_extraction_rules_file $::platform/rcx_patterns.rules
extract_parasitics -for_timing
