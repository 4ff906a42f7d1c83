name,figure,value
msd,bench_cycles,8761
msd,bench_input_rate,3
msd,bench_lane_rate,1
msd,bench_steady_end_ns,4350.9
msd,bench_steady_start_ns,2179.4
msd,bench_stream_end_ns,28005.5
msd,bench_stream_lane_rate,1
msd,bench_stream_rate,2.8232
msd,bench_stream_rate_plan,2.8182
msd,bench_stream_start_ns,13040.8
msd,cell_area_um2,16899.6
msd,core_area_um2,39848.7
msd,die_area_um2,40740.1
msd,excepted_endpoints,7044
msd,exceptions,10
msd,hold_slack_ns,0.00356
msd,max_delays_ns,0.889
msd,period_ns,0.889
msd,power_mw,67.267
msd,setup_slack_ns,0.019263
msd,synth_cells,111371
msd,timed_endpoints,82998
msd,wire_length_um,661904
