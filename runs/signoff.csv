name,figure,value
mcs_tile,bench_grant_utilization_pct,100
mcs_tile,bench_min_input_share_pct,97.82
mcs_tile,bench_sw_off_grant_utilization_pct,100
mcs_tile,cell_area_um2,2216.77
mcs_tile,core_area_um2,4143.52
mcs_tile,die_area_um2,4427.89
mcs_tile,excepted_endpoints,0
mcs_tile,exceptions,2
mcs_tile,hold_slack_ns,0.009845
mcs_tile,period_ns,1.25
mcs_tile,power_mw,3.92033
mcs_tile,setup_slack_ns,0.0759
mcs_tile,synth_cells,14329
mcs_tile,timed_endpoints,9544
mcs_tile,wire_length_um,111357
