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

# timing repair
# placement moves the worst multiplier paths by tens of ps from one netlist
# to the next, so sizing and buffering close what remains at this stage
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_repair_margin
detailed_placement
check_placement

# scan enable tree, from behind the port buffer
set enable [get_nets -of_objects [get_ports $scan_enable_port]]
set loads [get_pins -of_objects $enable -filter "direction == input"]
if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
    set enable [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]]
    set loads [get_pins -of_objects $enable -filter "direction == input"]
}
if {[llength $loads] > $max_fanout} { fail "$scan_enable_port drives [llength $loads] pins without a buffer tree" }

estimate_parasitics -placement
check_endpoints
check_macros
check_supplies
report_figures 5_detail_place
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/5_detail_place_paths.txt
save_stage 5_detail_place 1
