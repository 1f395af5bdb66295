name,figure,value
lane_tile,bench_codes_per_cycle,1536
lane_tile,bench_cycles,15315
lane_tile,bench_eight_end_ns,12014.5
lane_tile,bench_eight_start_ns,10208.5
lane_tile,bench_full_end_ns,10199.5
lane_tile,bench_full_start_ns,8393.49
lane_tile,bench_idle_end_ns,13829.5
lane_tile,bench_idle_start_ns,12023.5
lane_tile,bench_lane_latency_cycles,7
lane_tile,bench_reenable_cycles,9
lane_tile,cell_area_um2,4510.34
lane_tile,core_area_um2,7250.49
lane_tile,die_area_um2,7645.31
lane_tile,excepted_endpoints,0
lane_tile,exceptions,2
lane_tile,hold_slack_ns,0.011465
lane_tile,period_ns,0.903
lane_tile,power_mw,10.1955
lane_tile,setup_slack_ns,0.014789
lane_tile,synth_cells,30729
lane_tile,timed_endpoints,13508
lane_tile,wire_length_um,191987
