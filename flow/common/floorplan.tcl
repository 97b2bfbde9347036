source flow/common/procs.tcl
flow_setup

read_kit
read_verilog $netlist
link_design $design
read_constraints $flow_mode

source flow/$level/plan.tcl

check_macros
check_supplies
check_endpoints $scan_outputs
report_figures 1_floorplan
save_stage 1_floorplan
