# Muskingum-MCS top, tiles 4 to 7 off

# Hold the clamp enable register of tile 4 at 1, as it is while VDD_SW is off. The register has only an
# inverted output (QN), so that pin is held at 0.
set_case_analysis 0 [get_pins -of_objects [get_cells u_clamp_enable4.clamp_q*] -filter "direction == output"]
# Hold the clamp enable register of tile 5 at 1, as for tile 4
set_case_analysis 0 [get_pins -of_objects [get_cells u_clamp_enable5.clamp_q*] -filter "direction == output"]
# Hold the clamp enable register of tile 6 at 1, as for tile 4
set_case_analysis 0 [get_pins -of_objects [get_cells u_clamp_enable6.clamp_q*] -filter "direction == output"]
# Hold the clamp enable register of tile 7 at 1, as for tile 4
set_case_analysis 0 [get_pins -of_objects [get_cells u_clamp_enable7.clamp_q*] -filter "direction == output"]
