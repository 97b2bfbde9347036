set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
create_clock -name tap_tck -period 40000 [get_ports tap_tck]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shifting holds test mode and the scan enable high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# the tester holds both resets released while it shifts, so that the synchronizers and the column reset registers stay released
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports apb_presetn]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# srs on clk, with the functional budgets while the chains shift
set outside [at_mean_arrival clk]
set srs_in [get_ports {srs_valid srs_data[*] srs_user[*] srs_rbg[*] srs_row[*]}]
set_input_delay {*}$outside -max 500 $srs_in
set_input_delay {*}$outside -min 0 $srs_in
set_output_delay {*}$outside -max 500 [get_ports srs_ready]
set_output_delay {*}$outside -min 0 [get_ports srs_ready]

# weights on clk
set weight_out [get_ports {weight_valid weight_data[*] weight_user[*] weight_rbg[*] weight_row[*]}]
set_output_delay {*}$outside -max 680 $weight_out
set_output_delay {*}$outside -min 0 $weight_out
set_input_delay {*}$outside -max 680 [get_ports weight_ready]
set_input_delay {*}$outside -min 0 [get_ports weight_ready]

# scan chains 0 to 15 and the test controls on clk, with a fifth of the period outside
set test_in [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max 2000 $test_in
set_input_delay {*}$outside -min 0 $test_in
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max 2000 $scan_clk_in
set_input_delay {*}$outside -min 0 $scan_clk_in
set_output_delay {*}$outside -max 2000 $scan_clk_out
set_output_delay {*}$outside -min 0 $scan_clk_out

# apb on apb_pclk
set outside [at_mean_arrival apb_pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 4000 $apb_in
set_input_delay {*}$outside -min 0 $apb_in
set_output_delay {*}$outside -max 4000 $apb_out
set_output_delay {*}$outside -min 0 $apb_out

# scan chain 16 on apb_pclk, with a fifth of the period outside
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[16]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[16]}]

# tap on tap_tck
set outside [at_mean_arrival tap_tck]
set_input_delay {*}$outside -max 16000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$outside -max 16000 [get_ports tap_tdo]
set_output_delay {*}$outside -min 0 [get_ports tap_tdo]

# resets
# tap_trst_n clears the TAP directly, and the controller holds TMS high across its release, so a bound of a quarter tap_tck period serves
set_max_delay -ignore_clock_latency -from [get_ports tap_trst_n] 10000
# removal is no concern, since TMS high keeps every TAP register at its reset value on the first edge
set_false_path -hold -from [get_ports tap_trst_n]

# crossings
# configuration, clear and status cross through toggle handshakes and two-flop synchronizers, so one clk period bounds them
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk] 10000
# the handshake holds the data for several cycles of the receiving clock, so hold is no concern
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# the same handshakes in the other direction
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk] 10000
# the handshake holds the data for several cycles of the receiving clock, so hold is no concern
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# the MBIST request crosses through a sync_bit, so one clk period bounds it
set_max_delay -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk] 10000
# a sync_bit takes any arrival, so hold is no concern
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
# the session state and the fail flags cross back through a sync_bit each, and the flags are final two tap_tck cycles before they are read
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck] 10000
# a sync_bit takes any arrival, so hold is no concern
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]
