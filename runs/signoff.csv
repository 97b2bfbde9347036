name,figure,value
partition,bench_carrier_cycles,78569
partition,bench_peak_end_ns,6509
partition,bench_peak_start_ns,6215
partition,bench_rbg_cycles,4641
partition,cell_area_um2,9310.64
partition,core_area_um2,18939
partition,die_area_um2,19538.2
partition,excepted_endpoints,0
partition,exceptions,6
partition,hold_slack_ns,0.010811
partition,period_ns,1.25
partition,power_mw,13.8764
partition,setup_slack_ns,0.049715
partition,synth_cells,46423
partition,timed_endpoints,69159
partition,wire_length_um,291665
precoder,bench_carrier_cycles,78569
precoder,bench_peak_end_ns,6509
precoder,bench_peak_start_ns,6215
precoder,bench_rbg_cycles,4641
precoder,cell_area_um2,8620.73
precoder,core_area_um2,23818.6
precoder,die_area_um2,198182
precoder,excepted_endpoints,1884
precoder,exceptions,46
precoder,hold_slack_ns,0.001906
precoder,max_delays_ns,11.25
precoder,period_ns,1.25
precoder,power_mw,123.303
precoder,setup_slack_ns,0.159583
precoder,synth_cells,33089
precoder,timed_endpoints,88755
precoder,wire_length_um,623508
