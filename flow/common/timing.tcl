source flow/common/procs.tcl
flow_setup
load_stage 5_detail_place
set mode $::env(MODE)
read_constraints $mode 0
estimate_parasitics -placement

set report $build/reports/timing_$mode
set out [open $report.txt w]
puts $out "mode $mode, corner $corner, placed, ideal clock"
puts $out [format "setup wns %.1f ps" [expr {min(0, [worst_slack -max])}]]
puts $out [format "setup tns %.1f ps" [total_negative_slack -max]]
puts $out [format "setup worst slack %.1f ps" [worst_slack -max]]
puts $out [format "hold worst slack %.1f ps" [worst_slack -min]]
puts $out [format "hold tns %.1f ps" [total_negative_slack -min]]
puts $out "setup violations [sta::endpoint_violation_count max]"
puts $out "hold violations [sta::endpoint_violation_count min]"
close $out
report_checks -path_delay max -group_path_count 20 -fields {fanout} > ${report}_setup_paths.txt

# worst paths by start, end, module and logic depth, for the RTL owners
proc module_of {pin} {
    set name [get_full_name [$pin instance]]
    if {[regexp {^([^.]+)\.} $name -> module]} { return $module }
    return top
}
set out [open ${report}_worst.txt w]
puts $out [format "%-10s %-6s %-14s %-14s %s" slack depth start_module end_module "start -> end"]
foreach end [find_timing_paths -path_delay max -group_path_count 400 -unique_paths_to_endpoint -sort_by_slack] {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set depth -1
    foreach point [get_property $end points] {
        if {[[get_property $point pin] is_driver]} { incr depth }
    }
    puts $out [format "%-10.1f %-6d %-14s %-14s %s -> %s" [get_property $end slack] $depth \
        [module_of $start] [module_of $finish] [get_full_name $start] [get_full_name $finish]]
}
close $out
report_checks -path_delay min -group_path_count 5 > ${report}_hold_paths.txt
