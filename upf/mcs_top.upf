# Muskingum-MCS power intent

upf_version 2.1
set_design_top mcs_top

# Supplies
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# Domains: the top and tiles 0 to 3 always on, tiles 4 to 7 switched
create_power_domain PD_AON -include_scope
create_power_domain PD_SW -elements {u_tile4 u_tile5 u_tile6 u_tile7}
set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# Switch VDD_SW off the chip: the board regulator drives the port, and the block holds no switch
add_port_state VDD -state {ON 0.70}
add_port_state VDD_SW -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}
create_pst mcs_states -supplies {VDD VDD_SW VSS}
add_pst_state all_on -pst mcs_states -state {ON ON GND}
add_pst_state sw_off -pst mcs_states -state {ON OFF GND}

# Isolate every output of a switched tile on the always-on side, clamped to 0.
# The clamps stand in the RTL (mcs_clamp behind each switched tile, enabled by that
# tile's mcs_clamp_enable), so implementation adds no isolation cell.
set_isolation iso_tile4 -domain PD_SW -elements {u_tile4} -applies_to outputs -clamp_value 0 \
  -isolation_signal u_clamp_enable4/clamp -isolation_sense high -location parent
set_isolation iso_tile5 -domain PD_SW -elements {u_tile5} -applies_to outputs -clamp_value 0 \
  -isolation_signal u_clamp_enable5/clamp -isolation_sense high -location parent
set_isolation iso_tile6 -domain PD_SW -elements {u_tile6} -applies_to outputs -clamp_value 0 \
  -isolation_signal u_clamp_enable6/clamp -isolation_sense high -location parent
set_isolation iso_tile7 -domain PD_SW -elements {u_tile7} -applies_to outputs -clamp_value 0 \
  -isolation_signal u_clamp_enable7/clamp -isolation_sense high -location parent
