# Tile ports

# Load the outputs
set_load 4 [all_outputs]

# Count every budget from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival sclk]

# Link layer, lanes 8t to 8t+7
set link_inputs [get_ports {req_valid* req_first* req_data* req_restart*}]
set link_outputs [get_ports {req_ready* gnt_valid* gnt_data* gnt_restart*}]
set_input_delay {*}$outside -max $link_input_budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Loop beats to the pair node, won bits back
set_output_delay {*}$outside -max $loop_out_budget [get_ports {up_valid* up_weight* up_wrap*}]
set_output_delay {*}$outside -min 0 [get_ports {up_valid* up_weight* up_wrap*}]
set_input_delay {*}$outside -max $loop_in_budget [get_ports down_won*]
set_input_delay {*}$outside -min 0 [get_ports down_won*]

# Slot, reset and tile number from the top
set control_inputs [get_ports {slot_start slot_offset* rst_n tile_id*}]
set_input_delay {*}$outside -max $control_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Scan
set_input_delay {*}$outside -max $test_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
