source flow/common/procs.tcl
flow_setup
load_stage_corners 6_clock $timing_corners
read_tree_constraints $flow_mode
set_thread_count $route_threads

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/reports/7_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing $build/reports/7_route_global.txt $timing_corners

# repair on the routed estimate, since hold at FF reads a few ps worse than after the tree
global_route -start_incremental
if {$route_slew_margin ne ""} { repair_design -slew_margin $route_slew_margin }
repair_timing -setup -setup_margin $setup_repair_margin
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/reports/7_route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_timing $build/reports/7_route_repaired.txt $timing_corners

# antennas
set antennas [check_antennas -report_file $build/reports/7_route_antennas.txt]
if {$antennas} { fail "$antennas nets break the antenna rules after global route" }

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $build/reports/7_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
if {[file size $drc_report]} { fail "routing violations left, listed in $drc_report" }

# fill
filler_placement $fill_cells
global_connect
check_placement

check_macros
check_supplies
report_figures 7_route
save_stage 7_route
