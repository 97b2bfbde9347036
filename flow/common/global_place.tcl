source flow/common/procs.tcl
flow_setup
load_stage 2_scan_swap
read_constraints $flow_mode

# port buffers
# ports held by case analysis or tied off are left bare, and the scan ports get theirs at the stitch
buffer_ports -inputs -outputs -buffer_cell $port_buffer

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_figures 3_global_place
save_stage 3_global_place
