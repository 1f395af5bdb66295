name,figure,value
jablonec_thp,bench_codes_per_cycle,1536
jablonec_thp,bench_cycles,15590
jablonec_thp,bench_eight_end_ns,12262.8
jablonec_thp,bench_eight_start_ns,10456.8
jablonec_thp,bench_full_end_ns,10447.8
jablonec_thp,bench_full_start_ns,8641.81
jablonec_thp,bench_idle_end_ns,14077.9
jablonec_thp,bench_idle_start_ns,12271.9
jablonec_thp,bench_lane_latency_cycles,7
jablonec_thp,bench_reenable_cycles,9
jablonec_thp,cell_area_um2,2389.94
jablonec_thp,core_area_um2,179488
jablonec_thp,die_area_um2,184410
jablonec_thp,excepted_endpoints,656
jablonec_thp,exceptions,18
jablonec_thp,hold_slack_ns,0.009356
jablonec_thp,max_delays_ns,0.903
jablonec_thp,period_ns,0.903
jablonec_thp,power_mw,191.475
jablonec_thp,setup_slack_ns,0.065709
jablonec_thp,synth_cells,4274
jablonec_thp,timed_endpoints,35990
jablonec_thp,wire_length_um,245304
lane_tile,bench_codes_per_cycle,1536
lane_tile,bench_cycles,15590
lane_tile,bench_eight_end_ns,12262.8
lane_tile,bench_eight_start_ns,10456.8
lane_tile,bench_full_end_ns,10447.8
lane_tile,bench_full_start_ns,8641.81
lane_tile,bench_idle_end_ns,14077.9
lane_tile,bench_idle_start_ns,12271.9
lane_tile,bench_lane_latency_cycles,7
lane_tile,bench_reenable_cycles,9
lane_tile,cell_area_um2,4409.94
lane_tile,core_area_um2,7250.49
lane_tile,die_area_um2,7645.31
lane_tile,excepted_endpoints,0
lane_tile,exceptions,2
lane_tile,hold_slack_ns,0.013492
lane_tile,period_ns,0.903
lane_tile,power_mw,10.1572
lane_tile,setup_slack_ns,0.01959
lane_tile,synth_cells,30232
lane_tile,timed_endpoints,13508
lane_tile,wire_length_um,193197
