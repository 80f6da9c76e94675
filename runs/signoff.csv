name,figure,value
rast_partition,bench_cycles,184796
rast_partition,bench_fifo_high_water_both,68
rast_partition,bench_fifo_high_water_waveform,2
rast_partition,bench_idle_from_ns,299157
rast_partition,bench_idle_to_ns,640830
rast_partition,bench_overflow_count,0
rast_partition,bench_span_rate_permille,998
rast_partition,cell_area_um2,369738
rast_partition,core_area_um2,2.58675e+06
rast_partition,die_area_um2,2.61428e+06
rast_partition,excepted_endpoints,86
rast_partition,exceptions,11
rast_partition,hold_slack_ns,0.082806
rast_partition,max_delays_ns,13
rast_partition,period_ns,9.708
rast_partition,power_mw,18.6241
rast_partition,setup_slack_ns,0.084889
rast_partition,synth_cells,17174
rast_partition,timed_endpoints,14435
rast_partition,wire_length_um,1.18873e+06
rast_partition-eco,bench_cycles,184796
rast_partition-eco,bench_fifo_high_water_both,68
rast_partition-eco,bench_fifo_high_water_waveform,2
rast_partition-eco,bench_idle_from_ns,299157
rast_partition-eco,bench_idle_to_ns,640830
rast_partition-eco,bench_overflow_count,0
rast_partition-eco,bench_span_rate_permille,998
rast_partition-eco,cell_area_um2,376192
rast_partition-eco,core_area_um2,2.58675e+06
rast_partition-eco,die_area_um2,2.61428e+06
rast_partition-eco,excepted_endpoints,86
rast_partition-eco,exceptions,11
rast_partition-eco,hold_slack_ns,0.081691
rast_partition-eco,max_delays_ns,13
rast_partition-eco,period_ns,9.708
rast_partition-eco,power_mw,18.8009
rast_partition-eco,setup_slack_ns,0.082054
rast_partition-eco,synth_cells,17174
rast_partition-eco,timed_endpoints,14435
rast_partition-eco,wire_length_um,1.1916e+06
rast_top,bench_cycles,184796
rast_top,bench_fifo_high_water_both,68
rast_top,bench_fifo_high_water_waveform,2
rast_top,bench_idle_from_ns,299157
rast_top,bench_idle_to_ns,640830
rast_top,bench_overflow_count,0
rast_top,bench_span_rate_permille,998
rast_top,cell_area_um2,308974
rast_top,core_area_um2,1.18657e+07
rast_top,die_area_um2,1.18749e+07
rast_top,excepted_endpoints,5686
rast_top,exceptions,36
rast_top,hold_slack_ns,0.006286
rast_top,max_delays_ns,83.176
rast_top,period_ns,9.708
rast_top,power_mw,89.1609
rast_top,setup_slack_ns,0.533945
rast_top,synth_cells,14050
rast_top,timed_endpoints,14161
rast_top,wire_length_um,1.18416e+06
rast_top-eco,bench_cycles,184796
rast_top-eco,bench_fifo_high_water_both,68
rast_top-eco,bench_fifo_high_water_waveform,2
rast_top-eco,bench_idle_from_ns,299157
rast_top-eco,bench_idle_to_ns,640830
rast_top-eco,bench_overflow_count,0
rast_top-eco,bench_span_rate_permille,998
rast_top-eco,cell_area_um2,318701
rast_top-eco,core_area_um2,1.18657e+07
rast_top-eco,die_area_um2,1.18749e+07
rast_top-eco,excepted_endpoints,5704
rast_top-eco,exceptions,36
rast_top-eco,hold_slack_ns,0.044596
rast_top-eco,max_delays_ns,83.176
rast_top-eco,period_ns,9.708
rast_top-eco,power_mw,94.9648
rast_top-eco,setup_slack_ns,0.032646
rast_top-eco,synth_cells,13934
rast_top-eco,timed_endpoints,14170
rast_top-eco,wire_length_um,1.20566e+06
rast_top-fifo,bench_cycles,184796
rast_top-fifo,bench_fifo_high_water_both,68
rast_top-fifo,bench_fifo_high_water_waveform,2
rast_top-fifo,bench_idle_from_ns,299157
rast_top-fifo,bench_idle_to_ns,640830
rast_top-fifo,bench_overflow_count,0
rast_top-fifo,bench_span_rate_permille,998
rast_top-fifo,cell_area_um2,311122
rast_top-fifo,core_area_um2,1.18657e+07
rast_top-fifo,die_area_um2,1.18749e+07
rast_top-fifo,excepted_endpoints,5686
rast_top-fifo,exceptions,36
rast_top-fifo,hold_slack_ns,0.037551
rast_top-fifo,max_delays_ns,83.176
rast_top-fifo,period_ns,9.708
rast_top-fifo,power_mw,89.1917
rast_top-fifo,setup_slack_ns,0.386789
rast_top-fifo,synth_cells,13934
rast_top-fifo,timed_endpoints,14161
rast_top-fifo,wire_length_um,1.20553e+06
