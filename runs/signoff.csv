name,figure,value
partition,bench_carrier_cycles,78569
partition,bench_peak_end_ns,6509
partition,bench_peak_start_ns,6215
partition,bench_rbg_cycles,4641
partition,cell_area_um2,9283.22
partition,core_area_um2,19803.2
partition,die_area_um2,20415.8
partition,excepted_endpoints,0
partition,exceptions,6
partition,hold_slack_ns,0.00625
partition,period_ns,1.25
partition,power_mw,22.5335
partition,setup_slack_ns,0.037727
partition,synth_cells,50581
partition,timed_endpoints,68088
partition,wire_length_um,296604
precoder,bench_carrier_cycles,78569
precoder,bench_peak_end_ns,6509
precoder,bench_peak_start_ns,6215
precoder,bench_rbg_cycles,4641
precoder,cell_area_um2,8922.17
precoder,core_area_um2,24306.3
precoder,die_area_um2,205469
precoder,excepted_endpoints,6284
precoder,exceptions,46
precoder,hold_slack_ns,0.011589
precoder,max_delays_ns,11.25
precoder,period_ns,1.25
precoder,power_mw,198.408
precoder,setup_slack_ns,0.163941
precoder,synth_cells,40422
precoder,timed_endpoints,87864
precoder,wire_length_um,641683
