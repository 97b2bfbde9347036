source flow/common/procs.tcl
flow_setup
load_stage 5_detail_place
read_constraints $flow_mode

# a global route of a copy, which changes nothing; the log gives the tightest place and its demand
file delete $build/reports/congestion.rpt
set clean [check_routability -report_file $build/reports/congestion.rpt]
set crowded 0
if {[file exists $build/reports/congestion.rpt]} {
    set report [open $build/reports/congestion.rpt]
    set crowded [llength [regexp -all -inline {violation type} [read $report]]]
    close $report
}
set out [open $build/reports/congestion.txt w]
puts $out "routable $clean"
puts $out "crowded places $crowded"
close $out
