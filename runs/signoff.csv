name,figure,value
msd,bench_cycles,8952
msd,bench_input_rate,3.0051
msd,bench_lane_rate,1.0004
msd,bench_steady_end_ns,4656.4
msd,bench_steady_start_ns,2019.4
msd,cell_area_um2,16937.3
msd,core_area_um2,39848.7
msd,die_area_um2,40739.1
msd,excepted_endpoints,7048
msd,exceptions,10
msd,hold_slack_ns,-0.005278
msd,max_delays_ns,0.889
msd,period_ns,0.889
msd,setup_slack_ns,-0.002091
msd,synth_cells,111547
msd,timed_endpoints,83942
msd,wire_length_um,660806
