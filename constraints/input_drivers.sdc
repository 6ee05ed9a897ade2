# Input drivers

# Drive every input, the clock included, from a small buffer
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
