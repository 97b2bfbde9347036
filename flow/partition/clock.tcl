source flow/common/procs.tcl
flow_setup
load_stage_corners 5_detail_place $timing_corners
read_constraints $flow_mode

# unit gates
set block [ord::get_db_block]
set unit_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $unit_gate_pattern [$inst getName]]} { lappend unit_gates $inst }
}
puts "clock: [llength $unit_gates] unit gates"

# each at the centre of the registers behind it, through the gates that synthesis added
foreach gate $unit_gates {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(ICG|BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
                continue
            }
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {!$count} { fail "unit gate [$gate getName] drives no register" }
    set master [$gate getMaster]
    $gate setLocation [expr {round($sum_x / $count - [$master getWidth] / 2.0)}] [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
    $gate setPlacementStatus PLACED
}
if {[llength $unit_gates]} {
    detailed_placement
    foreach gate $unit_gates {
        $gate setPlacementStatus FIRM
        $gate setDoNotTouch 1
    }
}

# clock tree, balanced behind the unit gates
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew
source flow/common/clock.tcl
