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
msd,cell_area_um2,16575.7
msd,core_area_um2,39848.7
msd,die_area_um2,40740.1
msd,excepted_endpoints,77728
msd,exceptions,9
msd,hold_slack_ns,0.002668
msd,max_delays_ns,10.889
msd,period_ns,0.889
msd,power_mw,48.4153
msd,setup_slack_ns,0.026953
msd,synth_cells,98919
msd,timed_endpoints,105150
msd,wire_length_um,657196
msd_833,bench_cycles,8761
msd_833,bench_input_rate,3
msd_833,bench_lane_rate,1
msd_833,bench_steady_end_ns,4350.9
msd_833,bench_steady_start_ns,2179.4
msd_833,bench_stream_end_ns,28005.5
msd_833,bench_stream_lane_rate,1
msd_833,bench_stream_rate,2.8232
msd_833,bench_stream_rate_plan,2.8182
msd_833,bench_stream_start_ns,13040.8
msd_833,cell_area_um2,16600
msd_833,core_area_um2,39848.7
msd_833,die_area_um2,40740.1
msd_833,excepted_endpoints,7044
msd_833,exceptions,10
msd_833,hold_slack_ns,0.003298
msd_833,max_delays_ns,0.833
msd_833,period_ns,0.833
msd_833,power_mw,73.8134
msd_833,setup_slack_ns,0.000917
msd_833,synth_cells,111371
msd_833,timed_endpoints,82998
msd_833,wire_length_um,651061
