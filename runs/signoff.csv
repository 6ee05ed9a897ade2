name,figure,value
mcs_tile,bench_grant_utilization_pct,100
mcs_tile,bench_min_input_share_pct,97.82
mcs_tile,bench_sw_off_grant_utilization_pct,100
mcs_tile,cell_area_um2,2101.43
mcs_tile,core_area_um2,3933.33
mcs_tile,die_area_um2,4210.59
mcs_tile,excepted_endpoints,0
mcs_tile,exceptions,2
mcs_tile,hold_slack_ns,0.010087
mcs_tile,period_ns,1.25
mcs_tile,power_mw,1.52395
mcs_tile,setup_slack_ns,0.094866
mcs_tile,synth_cells,12724
mcs_tile,timed_endpoints,9698
mcs_tile,wire_length_um,99767.6
mcs_top,bench_grant_utilization_pct,100
mcs_top,bench_min_input_share_pct,97.82
mcs_top,bench_sw_off_grant_utilization_pct,100
mcs_top,cell_area_um2,2015.89
mcs_top,core_area_um2,60823.7
mcs_top,die_area_um2,61281.8
mcs_top,excepted_endpoints,12
mcs_top,exceptions,11
mcs_top,hold_slack_ns,0.010803
mcs_top,max_delays_ns,1.25
mcs_top,period_ns,1.25
mcs_top,power_mw,16.1606
mcs_top,setup_slack_ns,0.040086
mcs_top,synth_cells,8728
mcs_top,timed_endpoints,15289
mcs_top,wire_length_um,279513
