name,figure,value
tcu_order,bench_order_beat_pct,100
tcu_order,cell_area_um2,11740.3
tcu_order,core_area_um2,21168.3
tcu_order,die_area_um2,21804.3
tcu_order,excepted_endpoints,0
tcu_order,exceptions,2
tcu_order,hold_slack_ns,0.003966
tcu_order,period_ns,0.909
tcu_order,power_mw,50.4007
tcu_order,setup_slack_ns,0.0066
tcu_order,synth_cells,65325
tcu_order,timed_endpoints,65462
tcu_order,wire_length_um,775222
tcu_slice,bench_lookup_pct,100
tcu_slice,bench_slice_hit_cycles,4
tcu_slice,cell_area_um2,3351.23
tcu_slice,core_area_um2,9153.91
tcu_slice,die_area_um2,9574.04
tcu_slice,excepted_endpoints,0
tcu_slice,exceptions,2
tcu_slice,hold_slack_ns,0.005035
tcu_slice,period_ns,0.909
tcu_slice,power_mw,24.2802
tcu_slice,setup_slack_ns,0.034246
tcu_slice,synth_cells,17222
tcu_slice,timed_endpoints,20810
tcu_slice,wire_length_um,153351
tcu_top,bench_cycles,8224
tcu_top,bench_hit_beat_pct,100
tcu_top,bench_hit_latency_cycles,12
tcu_top,bench_hit_read_latency_cycles,16
tcu_top,bench_last_entry_wait_cycles,44
tcu_top,bench_one_beat_burst_pct,100
tcu_top,cell_area_um2,4594.2
tcu_top,core_area_um2,76392.9
tcu_top,die_area_um2,77617.1
tcu_top,excepted_endpoints,948
tcu_top,exceptions,14
tcu_top,hold_slack_ns,0.005196
tcu_top,max_delays_ns,0.909
tcu_top,period_ns,0.909
tcu_top,power_mw,160.096
tcu_top,setup_slack_ns,0.010791
tcu_top,synth_cells,23223
tcu_top,timed_endpoints,29250
tcu_top,wire_length_um,431074
tcu_top_eco,bench_cycles,8224
tcu_top_eco,bench_hit_beat_pct,100
tcu_top_eco,bench_hit_latency_cycles,12
tcu_top_eco,bench_hit_read_latency_cycles,16
tcu_top_eco,bench_last_entry_wait_cycles,56
tcu_top_eco,bench_one_beat_burst_pct,100
tcu_top_eco,cell_area_um2,4565.36
tcu_top_eco,core_area_um2,76392.9
tcu_top_eco,die_area_um2,77617.1
tcu_top_eco,eco_disturbance_pct,1.18437
tcu_top_eco,excepted_endpoints,948
tcu_top_eco,exceptions,14
tcu_top_eco,hold_slack_ns,0.004459
tcu_top_eco,max_delays_ns,0.909
tcu_top_eco,period_ns,0.909
tcu_top_eco,power_mw,160.264
tcu_top_eco,setup_slack_ns,0.004838
tcu_top_eco,synth_cells,23022
tcu_top_eco,timed_endpoints,29194
tcu_top_eco,wire_length_um,441369
