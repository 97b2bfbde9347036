source flow/common/procs.tcl
flow_setup
load_stage 5_detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# a trial global route, never saved; its report lists the crowded places
set report $build/reports/congestion.rpt
file delete $report
global_route -allow_congestion -verbose -congestion_report_file $report
set crowded 0
if {[file exists $report]} {
    set in [open $report]
    set crowded [llength [regexp -all -inline {violation type} [read $in]]]
    close $in
}
set out [open $build/reports/congestion.txt w]
puts $out "crowded places $crowded"
close $out
