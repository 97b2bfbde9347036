source flow/common/procs.tcl
flow_setup
load_stage_corners 7_route $timing_corners
read_tree_constraints $flow_mode
set_thread_count $route_threads

# routed timing
extract_parasitics -for_timing -ext_model_file $extraction_rules
set before [eco_timing]
set start [layout_snapshot]
set violations [eco_violations]
puts "eco: [expr {[llength $violations] ? "to repair: [join $violations {, }]" : "no violation to repair"}]"
if {![llength $violations]} {
    write_eco_report $build/reports/eco_changes.txt $before $start
    save_stage 8_eco
    exit
}

# repair in free sites
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
if {[lsearch -regexp $violations {^(slew|capacitance|fanout) }] >= 0} { repair_design -slew_margin $route_slew_margin }
if {[lsearch -glob $violations {setup *}] >= 0} { repair_timing -setup -setup_margin $setup_repair_margin -skip_pin_swap -skip_gate_cloning }
# hold is repaired to zero alone, since a margin would also pad the hundreds of shift paths that meet
# hold by a few ps (about a thousand buffers at the partition)
if {[lsearch -glob $violations {hold *}] >= 0} { repair_timing -hold -hold_margin 0 }
legalize_changed $start
eco_route $start

# routed timing again
extract_parasitics -for_timing -ext_model_file $extraction_rules
write_eco_report $build/reports/eco_changes.txt $before $start [eco_timing]
save_stage 8_eco
