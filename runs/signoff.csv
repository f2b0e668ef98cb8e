name,figure,value
ppr,bench_channels_per_lane_crossing,3
ppr,bench_cycles,13525
ppr,bench_latency_cycles,11
ppr,bench_power_from_ns,97062.1
ppr,bench_power_to_ns,112008
ppr,cell_area_um2,718332
ppr,core_area_um2,2.12669e+06
ppr,die_area_um2,2.28739e+06
ppr,excepted_endpoints,464
ppr,exceptions,16
ppr,hold_slack_ns,0.030212
ppr,max_delays_ns,68.3166
ppr,period_ns,8.3166
ppr,power_mw,36.3399
ppr,setup_slack_ns,0.283579
ppr,synth_cells,38834
ppr,timed_endpoints,34251
ppr,wire_length_um,2.2191e+06
ppr_eco,bench_channels_per_lane_crossing,3
ppr_eco,bench_cycles,13525
ppr_eco,bench_latency_cycles,11
ppr_eco,bench_power_from_ns,97062.1
ppr_eco,bench_power_to_ns,112008
ppr_eco,cell_area_um2,715175
ppr_eco,core_area_um2,2.12669e+06
ppr_eco,die_area_um2,2.28739e+06
ppr_eco,excepted_endpoints,356
ppr_eco,exceptions,16
ppr_eco,hold_slack_ns,0.037854
ppr_eco,max_delays_ns,68.3166
ppr_eco,period_ns,8.3166
ppr_eco,power_mw,35.71
ppr_eco,setup_slack_ns,0.074357
ppr_eco,synth_cells,38698
ppr_eco,timed_endpoints,34053
ppr_eco,wire_length_um,2.17168e+06
