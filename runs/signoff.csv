name,figure,value
ppr,bench_channels_per_lane_crossing,3
ppr,bench_cycles,13504
ppr,bench_latency_cycles,11
ppr,bench_power_from_ns,96882.1
ppr,bench_power_to_ns,111834
ppr,cell_area_um2,715344
ppr,core_area_um2,2.12669e+06
ppr,die_area_um2,2.28739e+06
ppr,excepted_endpoints,356
ppr,exceptions,16
ppr,hold_slack_ns,0.037553
ppr,max_delays_ns,68.3166
ppr,period_ns,8.3166
ppr,power_mw,35.7066
ppr,setup_slack_ns,0.074433
ppr,synth_cells,38666
ppr,timed_endpoints,34053
ppr,wire_length_um,2.17218e+06
