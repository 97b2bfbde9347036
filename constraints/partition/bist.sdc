set_units -time ps -capacitance fF

# clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# test controls
# the memory test runs on the functional clock tree with scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM is characterized at the typical corner only, so it gets twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, 750 ps outside the partition
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# deal and configuration
set_input_delay {*}$outside -max 750 [get_ports {deal_valid deal_data* deal_user* deal_rbg* deal_row* cfg_*}]
set_input_delay {*}$outside -min 0 [get_ports {deal_valid deal_data* deal_user* deal_rbg* deal_row* cfg_*}]
set_output_delay {*}$outside -max 750 [get_ports deal_ready]
set_output_delay {*}$outside -min 0 [get_ports deal_ready]

# merge
set_input_delay {*}$outside -max 750 [get_ports merge_ready]
set_input_delay {*}$outside -min 0 [get_ports merge_ready]
set_output_delay {*}$outside -max 750 [get_ports {merge_valid merge_data* merge_user* merge_rbg* merge_row*}]
set_output_delay {*}$outside -min 0 [get_ports {merge_valid merge_data* merge_user* merge_rbg* merge_row*}]

# reset, status and memory test
# rst_n resets the partition's registers directly, since the top releases it from a register of its own
set_input_delay {*}$outside -max 750 [get_ports {rst_n bist_start}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n bist_start}]
set_output_delay {*}$outside -max 750 [get_ports {status_* bist_done bist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {status_* bist_done bist_fail*}]

# scan
set_input_delay {*}$outside -max 750 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max 750 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
