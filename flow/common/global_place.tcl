source flow/common/procs.tcl
flow_setup
load_stage 2_scan_swap
read_constraints $flow_mode

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_figures 3_global_place
save_stage 3_global_place
