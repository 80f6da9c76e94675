name,figure,value
rast_partition,bench_cycles,184796
rast_partition,bench_fifo_high_water_both,68
rast_partition,bench_fifo_high_water_waveform,2
rast_partition,bench_idle_from_ns,299157
rast_partition,bench_idle_to_ns,640830
rast_partition,bench_overflow_count,0
rast_partition,bench_span_rate_permille,998
rast_partition,cell_area_um2,385578
rast_partition,core_area_um2,2.58675e+06
rast_partition,die_area_um2,2.61428e+06
rast_partition,excepted_endpoints,86
rast_partition,exceptions,11
rast_partition,hold_slack_ns,0.073817
rast_partition,max_delays_ns,13
rast_partition,period_ns,9.708
rast_partition,power_mw,19.0517
rast_partition,setup_slack_ns,0.35997
rast_partition,synth_cells,17094
rast_partition,timed_endpoints,14405
rast_partition,wire_length_um,1.17148e+06
