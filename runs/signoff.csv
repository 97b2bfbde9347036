name,figure,value
partition,bench_carrier_cycles,78569
partition,bench_peak_end_ns,6509
partition,bench_peak_start_ns,6215
partition,bench_rbg_cycles,4641
partition,cell_area_um2,9339.55
partition,core_area_um2,19803.2
partition,die_area_um2,20415.8
partition,excepted_endpoints,0
partition,exceptions,6
partition,hold_slack_ns,0.008112
partition,period_ns,1.25
partition,power_mw,22.7603
partition,setup_slack_ns,0.043354
partition,synth_cells,51128
partition,timed_endpoints,68094
partition,wire_length_um,301151
