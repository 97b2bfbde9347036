name,figure,value
partition,bench_carrier_cycles,78569
partition,bench_peak_end_ns,6509
partition,bench_peak_start_ns,6215
partition,bench_rbg_cycles,4641
partition,cell_area_um2,9090.19
partition,core_area_um2,18939
partition,die_area_um2,19538.2
partition,excepted_endpoints,0
partition,exceptions,6
partition,hold_slack_ns,0.008743
partition,period_ns,1.25
partition,power_mw,19.6376
partition,setup_slack_ns,0.050187
partition,synth_cells,46361
partition,timed_endpoints,69108
partition,wire_length_um,285930
precoder,bench_carrier_cycles,78569
precoder,bench_peak_end_ns,6509
precoder,bench_peak_start_ns,6215
precoder,bench_rbg_cycles,4641
precoder,cell_area_um2,8978.61
precoder,core_area_um2,23818.6
precoder,die_area_um2,198182
precoder,excepted_endpoints,6284
precoder,exceptions,46
precoder,hold_slack_ns,0.011208
precoder,max_delays_ns,11.25
precoder,period_ns,1.25
precoder,power_mw,171.737
precoder,setup_slack_ns,0.144596
precoder,synth_cells,34385
precoder,timed_endpoints,88773
precoder,wire_length_um,633884
precoder_eco,bench_carrier_cycles,78569
precoder_eco,bench_peak_end_ns,6509
precoder_eco,bench_peak_start_ns,6215
precoder_eco,bench_rbg_cycles,4641
precoder_eco,cell_area_um2,8992.38
precoder_eco,core_area_um2,23818.6
precoder_eco,die_area_um2,198182
precoder_eco,excepted_endpoints,6284
precoder_eco,exceptions,46
precoder_eco,hold_slack_ns,0.011208
precoder_eco,max_delays_ns,11.25
precoder_eco,period_ns,1.25
precoder_eco,power_mw,171.737
precoder_eco,setup_slack_ns,0.144596
precoder_eco,synth_cells,34356
precoder_eco,timed_endpoints,88773
precoder_eco,wire_length_um,634341
