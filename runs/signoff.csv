name,figure,value
msd,bench_cycles,9583
msd,bench_input_rate,3.003
msd,bench_lane_rate,1
msd,bench_steady_end_ns,4841.7
msd,bench_steady_start_ns,2179.4
msd,bench_stream_end_ns,26561.2
msd,bench_stream_lane_rate,0.9834
msd,bench_stream_rate,2.8011
msd,bench_stream_rate_plan,2.8421
msd,bench_stream_start_ns,11115
msd,cell_area_um2,17079.7
msd,core_area_um2,39848.7
msd,die_area_um2,40740.1
msd,excepted_endpoints,7044
msd,exceptions,10
msd,hold_slack_ns,0.002883
msd,max_delays_ns,0.889
msd,period_ns,0.889
msd,power_mw,68.7544
msd,setup_slack_ns,0.011098
msd,synth_cells,112703
msd,timed_endpoints,84210
msd,wire_length_um,671868
