set_propagated_clock [all_clocks]

# no flop may pass more than two clock gates, a unit's own and one that synthesis added behind it
set clock [get_full_name [lindex [all_clocks] 0]]
estimate_parasitics -placement
set deepest [tcl::mathfunc::max 0 {*}[dict values [clock_gate_levels $clock]]]
if {$deepest > $clock_gate_depth} { fail "a flop's clock passes $deepest clock gates, more than $clock_gate_depth" }

# each SRAM's clock gate must hang on the register tree, so that its clock pin lands
# within the skew limit of the flops
foreach corner $timing_corners {
    set figures [clock_tree_figures $clock $corner]
    lassign [dict get $figures flops] count low mean high
    if {$high > $clock_latency_limit} { fail [format "clock latency reaches %.1f ps at %s" $high $corner] }
    if {![dict exists $figures srams]} continue
    lassign [dict get $figures srams] count earliest mean latest
    if {$earliest < $high - $clock_skew_limit || $latest > $low + $clock_skew_limit} {
        fail [format "SRAMs clocked at %.1f to %.1f ps at %s, off the flops' %.1f to %.1f ps" $earliest $latest $corner $low $high]
    }
}

# port budgets against the built tree
read_tree_constraints $flow_mode

# a pin's uncertainty replaces the clock's, at the SRAMs alone
set sram_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "is_memory"] -filter "is_register_clock"]
if {[llength $sram_clock_pins]} { set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins }

# timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_repair_margin
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement
check_placement
optimize_mirroring

estimate_parasitics -placement
check_endpoints
check_macros
check_supplies
report_figures 6_clock
report_clock_tree $build/reports/6_clock_tree.txt $clock $timing_corners
report_corner_timing $build/reports/6_clock_timing.txt $timing_corners
report_cts -out_file $build/reports/6_clock_cts.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/6_clock_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/6_clock_hold_paths.txt
save_stage 6_clock
