# Top ports

# Load the outputs
set_load 4 [get_ports {req_ready* gnt_valid* gnt_data* gnt_restart*}]
set_load 8 [get_ports {xbar_valid xbar_half xbar_sel*}]
set_load 4 [get_ports {HRDATA* HREADYOUT HRESP}]
set_load 4 [get_ports scan_out*]

# Count every budget from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival sclk]

# Link layer
set link_inputs [get_ports {req_valid* req_first* req_data* req_restart*}]
set link_outputs [get_ports {req_ready* gnt_valid* gnt_data* gnt_restart*}]
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Crossbar selects
set xbar_outputs [get_ports {xbar_valid xbar_half xbar_sel*}]
set_output_delay {*}$outside -max $xbar_budget $xbar_outputs
set_output_delay {*}$outside -min 0 $xbar_outputs

# AHB-Lite
set ahb_inputs [get_ports {HSEL HADDR* HTRANS* HWRITE HSIZE* HWDATA* HREADY}]
set ahb_outputs [get_ports {HRDATA* HREADYOUT HRESP}]
set_input_delay {*}$outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# Block reset
set_input_delay {*}$outside -max $control_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Test controls and chains
set test_inputs [get_ports {scan_en scan_mode scan_clamp scan_in*}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
