source flow/common/procs.tcl
flow_setup
load_stage 4_scan_stitch
read_constraints $flow_mode

# design repair
# the fan-out bound also gives the scan enable its buffer tree
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
optimize_mirroring
check_placement

set enable_loads [llength [get_pins -of_objects [get_nets $scan_enable_port] -filter "direction == input"]]
if {$enable_loads > $max_fanout} { fail "$scan_enable_port drives $enable_loads pins without a buffer tree" }

estimate_parasitics -placement
check_endpoints
check_macros
check_supplies
report_figures 5_detail_place
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/5_detail_place_paths.txt
save_stage 5_detail_place 1
