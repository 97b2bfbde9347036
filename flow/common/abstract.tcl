source flow/common/procs.tcl
flow_setup

# one corner a session: with several loaded, every view takes the slow corner's clock to output
set corner $::env(CORNER)
load_stage $::env(STAGE) $corner

# the views leave the port drivers to the level above, which times its own
set source [open $sdc_dir/$flow_mode.sdc]
set abstract_sdc $build/abstract/${flow_mode}_$corner.sdc
set sink [open $abstract_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $sink $line }
}
close $source
close $sink

# the routed block is timed through its own tree and extracted wires
set ::clock_tree_built 1
read_strict_sdc $abstract_sdc
foreach port $test_controls { unset_case_analysis [get_ports $port] }
set_propagated_clock [all_clocks]
if {[file exists $build/final.spef] && $::env(STAGE) eq "9_final"} {
    read_spef $build/final.spef
} else {
    # a placed partition, as CI's early check of the top reads it, has no tree and estimated wires
    source $kit/setRC.tcl
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $build/abstract/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
}
