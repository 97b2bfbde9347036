set design precoder
set kit $::env(FLOW_HOME)/platforms/asap7
set build [file normalize $::env(FLOW_BUILD)/precoder]
set netlist $build/synth/precoder.v
set sdc_dir constraints/precoder
set modes {func bist shift}
set flow_mode func

# libraries
set vts {L R SL}
set corner SS
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vts { set _ $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# partition views, as the partition flow writes them after its detailed placement
set partition_master precoder_partition
set partition_views $::env(FLOW_BUILD)/partition/abstract
set macro_lefs [list $partition_views/$partition_master.lef]
set macro_libs {}
foreach view_corner {SS FF TT} {
    set block_libs($view_corner) [list $partition_views/${partition_master}_$view_corner.lib]
}

# floorplan
set edge_margin 4.32
set column_grid 0.432
set channel_max 10.0
set row_grid 2.16
set spine_rows 150
set spine_gap 1.08
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_horizontal M4
set pin_layers_vertical {M5 M7}
set pin_min_distance 0.096

# pins by edge: srs west and weights east, both at the spine, the rest on the north edge over the channel between columns 1 and 2
set pins_west {srs_*}
set pins_east {weight_*}
set pins_north {clk rst_n apb_* tap_* test_mode scan_en scan_in* scan_out*}

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 2.156 pitch 5.4 offset 1.2}
set strap_m8 {width 1.6 spacing 1.525 pitch 6.25 offset 2.0}
set cut_pitch_m6_m7 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}
set partition_grid_halo 1.08

# scan
set scan_swaps {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_clocks {clk apb_pclk}
set scan_clk_chains 16
set scan_apb_chain 16
set partition_scan_chains 2
set scan_strip 8.0
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
# the test enable of every clock gate
set test_mode_port test_mode
# first flop of a two-stage synchronizer
set scan_no_chain_end {*.stage1$*}
set scan_balance 0.10
set scan_outputs {scan_out*}

# placement and repair
set port_buffer BUFx4_ASAP7_75t_L
set place_density 0.60
set max_fanout 24

# placed timing repair, in ps
set setup_repair_margin 10

# clock tree, in ps
# the partitions' clock pins carry their own tree's delay, which the builder balances the spine's flops against;
# repair runs at all three corners together, since setup binds at SS and hold at FF
set timing_corners {SS TT FF}
set block_masters [list $partition_master]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# the trunk of clk, placed by hand down the centre channel and along the spine to one tap for each column;
# its seven buffers are SLVT, since in LVT they reached the taps 25 ps later at SS
set trunk_clock clk
set trunk_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 40
set clock_skew_limit 100
set clock_gate_depth 2
set clock_latency_limit 590
set hold_repair_margin 20

# routing
# the route keeps to signal_layers, under the M8 and M9 grid; slew is repaired again on the
# global route with a margin, since long spine nets reached 0.35 ns at SS after extraction (run t11)
set route_slew_margin 15
set route_threads 8
set route_adjustment 0.25
set fill_cells [concat {*}[lmap vt $vts { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# final
set extraction_rules $kit/rcx_patterns.rules
