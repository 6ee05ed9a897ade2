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
mcs_top,bench_grant_utilization_pct,100
mcs_top,bench_min_input_share_pct,97.82
mcs_top,bench_sw_off_grant_utilization_pct,100
mcs_top,cell_area_um2,2097.99
mcs_top,core_area_um2,63105.2
mcs_top,die_area_um2,63571.7
mcs_top,excepted_endpoints,12
mcs_top,exceptions,11
mcs_top,hold_slack_ns,0.014038
mcs_top,max_delays_ns,1.25
mcs_top,period_ns,1.25
mcs_top,power_mw,35.4318
mcs_top,setup_slack_ns,0.037048
mcs_top,synth_cells,8664
mcs_top,timed_endpoints,15289
mcs_top,wire_length_um,286177
