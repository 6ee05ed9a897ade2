name,figure,value
mcs_tile,bench_grant_utilization_pct,100
mcs_tile,bench_min_input_share_pct,97.6
mcs_tile,bench_sw_off_grant_utilization_pct,100
mcs_tile,cell_area_um2,2114.71
mcs_tile,core_area_um2,3933.33
mcs_tile,die_area_um2,4210.59
mcs_tile,excepted_endpoints,0
mcs_tile,exceptions,2
mcs_tile,hold_slack_ns,0.008795
mcs_tile,period_ns,1.25
mcs_tile,power_mw,1.56887
mcs_tile,setup_slack_ns,0.082772
mcs_tile,synth_cells,12769
mcs_tile,timed_endpoints,9698
mcs_tile,wire_length_um,98997.4
mcs_tile_900,bench_grant_utilization_pct,100
mcs_tile_900,bench_min_input_share_pct,97.6
mcs_tile_900,bench_sw_off_grant_utilization_pct,100
mcs_tile_900,cell_area_um2,2114.71
mcs_tile_900,core_area_um2,3933.33
mcs_tile_900,die_area_um2,4210.59
mcs_tile_900,excepted_endpoints,0
mcs_tile_900,exceptions,2
mcs_tile_900,hold_slack_ns,0.008795
mcs_tile_900,period_ns,1.111
mcs_tile_900,power_mw,1.76285
mcs_tile_900,setup_slack_ns,0.044236
mcs_tile_900,synth_cells,12769
mcs_tile_900,timed_endpoints,9698
mcs_tile_900,wire_length_um,98997.4
mcs_top,bench_grant_utilization_pct,100
mcs_top,bench_min_input_share_pct,97.6
mcs_top,bench_sw_off_grant_utilization_pct,100
mcs_top,cell_area_um2,2254.67
mcs_top,core_area_um2,60823.7
mcs_top,die_area_um2,61281.8
mcs_top,excepted_endpoints,12
mcs_top,exceptions,12
mcs_top,hold_slack_ns,0.012376
mcs_top,max_delays_ns,1.25
mcs_top,period_ns,1.25
mcs_top,power_mw,16.793
mcs_top,setup_slack_ns,0.155076
mcs_top,synth_cells,9365
mcs_top,timed_endpoints,16109
mcs_top,wire_length_um,291749
mcs_top_900,bench_grant_utilization_pct,100
mcs_top_900,bench_min_input_share_pct,97.6
mcs_top_900,bench_sw_off_grant_utilization_pct,100
mcs_top_900,cell_area_um2,2254.67
mcs_top_900,core_area_um2,60823.7
mcs_top_900,die_area_um2,61281.8
mcs_top_900,excepted_endpoints,12
mcs_top_900,exceptions,12
mcs_top_900,hold_slack_ns,0.012376
mcs_top_900,max_delays_ns,1.111
mcs_top_900,period_ns,1.111
mcs_top_900,power_mw,18.8696
mcs_top_900,setup_slack_ns,0.016076
mcs_top_900,synth_cells,9365
mcs_top_900,timed_endpoints,16109
mcs_top_900,wire_length_um,291749
mcs_top_eco2,bench_grant_utilization_pct,100
mcs_top_eco2,bench_min_input_share_pct,97.82
mcs_top_eco2,bench_sw_off_grant_utilization_pct,100
mcs_top_eco2,cell_area_um2,2215.77
mcs_top_eco2,core_area_um2,60823.7
mcs_top_eco2,die_area_um2,61281.8
mcs_top_eco2,excepted_endpoints,12
mcs_top_eco2,exceptions,12
mcs_top_eco2,hold_slack_ns,0.010506
mcs_top_eco2,max_delays_ns,1.25
mcs_top_eco2,period_ns,1.25
mcs_top_eco2,power_mw,16.8534
mcs_top_eco2,setup_slack_ns,0.174762
mcs_top_eco2,synth_cells,9351
mcs_top_eco2,timed_endpoints,16077
mcs_top_eco2,wire_length_um,290849
mcs_top_eco2_900,bench_grant_utilization_pct,100
mcs_top_eco2_900,bench_min_input_share_pct,97.82
mcs_top_eco2_900,bench_sw_off_grant_utilization_pct,100
mcs_top_eco2_900,cell_area_um2,2215.77
mcs_top_eco2_900,core_area_um2,60823.7
mcs_top_eco2_900,die_area_um2,61281.8
mcs_top_eco2_900,excepted_endpoints,12
mcs_top_eco2_900,exceptions,12
mcs_top_eco2_900,hold_slack_ns,0.010506
mcs_top_eco2_900,max_delays_ns,1.111
mcs_top_eco2_900,period_ns,1.111
mcs_top_eco2_900,power_mw,18.9374
mcs_top_eco2_900,setup_slack_ns,0.035762
mcs_top_eco2_900,synth_cells,9351
mcs_top_eco2_900,timed_endpoints,16077
mcs_top_eco2_900,wire_length_um,290849
