source flow/common/procs.tcl
flow_setup
load_stage_corners 8_eco $timing_corners

# the database and DEF go out before extraction, which drops the router's patches
save_stage 9_final
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# routed timing
read_tree_constraints $flow_mode
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
read_spef $build/final.spef
check_endpoints
report_figures 9_final
report_clock_tree $build/reports/9_final_clock_tree.txt [get_full_name [lindex [all_clocks] 0]] $timing_corners
report_corner_timing $build/reports/9_final_timing.txt $timing_corners
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/9_final_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/9_final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/9_final_electrical.txt
