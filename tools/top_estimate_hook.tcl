# laypnr hook of the top's estimates: wires priced as extraction prices them

# Read the platform's extraction rules, so that estimates from placement or global
# routes foretell extraction rather than use the layers' set_layer_rc values alone.
# The clock trunk is balanced on these estimates, and the trunk's long wires read
# about 8 % slower on set_layer_rc values than extracted.
set_extraction_rules_file $platform/rcx_patterns.rules
