set design precoder_partition
set kit $::env(FLOW_HOME)/platforms/asap7
set build [file normalize $::env(FLOW_BUILD)/partition]
set netlist $build/synth/precoder_partition.v
set sdc_dir constraints/partition
set flow_mode func

# libraries
set vts {L R SL}
set corner SS
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vts { set _ $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [list $kit/lef/fakeram_256x64.lef]
set macro_libs [list $kit/lib/NLDM/fakeram_256x64.lib]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
# flops stay on the first Vt, as synthesis mapped them
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL}

# floorplan
set utilization 0.54
set utilization_tolerance 0.02
# core width and height in um, frozen with the RTL so that the top's outline and bump map hold;
# empty, the core is sized from the netlist to the utilization
set core_size {137.538 137.7}
set aspect_ratio 1.0
set core_margin 1.08
set macro_master fakeram_256x64
set west_sram_pattern {*channel*}
set macro_halo 3.0
set macro_grid 2.16
set tap_distance 25
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_vertical M5
set pin_layer_horizontal M4

# pin edge, in the partition's own frame: groups from west to east, the clock at the middle
# and its neighbours packed beside it, the outer groups spread over the rest of each half
set pin_edge top
set pin_edge_margin 2.0
set pin_pitch 0.096
set pin_groups {
    deal   {deal_valid deal_ready deal_data* deal_user* deal_rbg* deal_row*}
    cfg    {cfg_loading* cfg_floor* rst_n}
    clock  {clk}
    status {status_* bist_* test_mode scan_en scan_in* scan_out*}
    merge  {merge_valid merge_ready merge_data* merge_user* merge_rbg* merge_row*}
}

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set supply_pin_layer M6

# scan
set scan_swaps {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_chains 2
set scan_strip 8.0
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
# the test enable of every clock gate
set test_mode_port test_mode
# tied low in the netlist until the chains are stitched
set scan_outputs {scan_out*}
# first flop of a two-stage synchronizer
set scan_no_chain_end {*.stage1}

# placement and repair
set port_buffer BUFx4_ASAP7_75t_L
set place_density 0.70
set wire_rc_layer_clock M5
set max_fanout 24

# placed timing repair, in ps
set setup_repair_margin 10

# clock tree, in ps
# repair runs at all three corners together, since setup binds at SS and hold at FF
set timing_corners {SS TT FF}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# each gated unit's own gate, placed at its registers before the tree is built
set unit_gate_pattern *u_unit_gate*
set clock_max_skew 60
set clock_skew_limit 80
set clock_gate_depth 2
set clock_latency_limit 350
# hold is repaired 3 ps past the 10 ps used before, since extraction took 1.6 ps off the worst
# path behind the union's gate (run p24), below release 1.1's margin
set hold_repair_margin 13
# the SRAMs' hold comes from a typical view alone, so their data pins are repaired against
# twice the constraints' 10 ps of hold uncertainty
set sram_hold_uncertainty 20

# routing
# the route keeps to signal_layers, under the top's M7
set route_threads 8
set route_adjustment 0.25
# plain fillers of every Vt, since decaps put in after routing can break spacing to the wires
set fill_cells [concat {*}[lmap vt $vts { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# final
set extraction_rules $kit/rcx_patterns.rules
