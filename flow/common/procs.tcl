proc flow_setup {} {
    set ::level $::env(LEVEL)
    if {![info exists ::env(FLOW_BUILD)]} { set ::env(FLOW_BUILD) build }
    set ::kit_releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
    set ::test_controls {test_mode scan_en}
    set ::wire_rc_layer_clock M5
    set ::scan_outputs {}
    set ::block_masters {}
    set ::route_slew_margin ""
    array set ::block_libs {SS {} FF {} TT {}}
    uplevel #0 [list source flow/$::level/setup.tcl]
    file mkdir $::build $::build/reports
}

proc fail {message} {
    puts "FLOW FAILED: $message"
    exit 1
}

# kit
proc kit_libs {corner} {
    set found {}
    foreach vt $::vts {
        foreach {family release} $::kit_releases {
            lappend found {*}[glob $::kit/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_$release.lib*]
        }
    }
    return [concat $found $::macro_libs $::block_libs($corner)]
}

proc read_kit {{corner ""}} {
    if {$corner eq ""} { set corner $::corner }
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    foreach lib [kit_libs $corner] { read_liberty $lib }
}

proc load_stage {name {corner ""}} {
    read_kit $corner
    read_db $::build/$name.odb
}

proc save_stage {name {netlist 0}} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    if {$netlist} { write_verilog $::build/$name.v }
}

# constraints
# every query in an SDC has to find something, so a renamed port or pin stops the flow
proc read_strict_sdc {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::strict_QUERY {*}$args]]
            if {![llength $found] && "-quiet" ni $args} {
                fail "[info script]: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set result [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$result} { fail "$file: $message" }
}

# The flow times with both test controls free at every level, so that their nets get buffer trees
# and hold repair like any other net. Sign-off's modes hold them by case analysis.
proc read_constraints {mode {free_test_controls 1}} {
    read_strict_sdc $::sdc_dir/$mode.sdc
    if {$free_test_controls} {
        foreach port $::test_controls { unset_case_analysis [get_ports $port] }
    }
    source $::kit/setRC.tcl
    set_wire_rc -clock -layer $::wire_rc_layer_clock
    set_dont_use $::dont_use
}

# a register that the RTL loads with a constant is kept, and its data pin hangs on a tie cell
proc tied {pin} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} { return 0 }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { return 0 }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match TIE* $master]} { return 1 }
        if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return 0
}

proc check_endpoints {{excused {}}} {
    set open {}
    set endpoints [concat [all_registers -data_pins] [lmap port [all_outputs] { sta::find_pin [get_full_name $port] }]]
    foreach pin $endpoints {
        set name [get_full_name $pin]
        if {[llength [lmap pattern $excused { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
        # a pin that case analysis holds has no path to time
        if {[sta::pin_sim_logic_value $pin] ne "X"} continue
        set slack [get_property $pin slack_max]
        if {($slack eq "INF" || abs($slack) > 1e20) && ![tied $pin]} { lappend open $name }
    }
    if {[llength $open]} {
        fail "[llength $open] unconstrained endpoints, such as [lrange $open 0 4]"
    }
    puts "endpoints: every one constrained"
}

# layout checks
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isPlaced]} { fail "macro $name is not placed" }
        set box [$inst getBBox]
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid} { fail "macro $name is off the manufacturing grid" }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        foreach {other llx lly urx ury} $boxes {
            if {[$box xMin] < $urx && $llx < [$box xMax] && [$box yMin] < $ury && $lly < [$box yMax]} {
                fail "macros $name and $other overlap"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    puts "macros: [expr {[llength $boxes] / 5}] legal"
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        fail "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
    foreach net [list $::power_net $::ground_net] {
        set found [$block findNet $net]
        if {$found eq "NULL" || ![$found isSpecial] || [llength [$found getBTerms]] == 0} {
            fail "supply net $net has no pins"
        }
        if {[llength [$found getSWires]] == 0} { fail "supply net $net has no grid" }
    }
    puts "supplies: every pin connected"
}

# synthesis ties low the test enable of each clock gate that it puts before registers with a load enable;
# it goes onto test_mode, as in the RTL's clock_gate wrapper, so that every gate is open in test mode
proc gate_test_enables {} {
    set block [ord::get_db_block]
    set port [$block findBTerm $::test_mode_port]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "no net on port $::test_mode_port" }
    set test_mode_net [$port getNet]
    set gates 0
    set moved 0
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
        incr gates
        set enable [$inst findITerm SE]
        set net [$enable getNet]
        if {$net eq $test_mode_net} continue
        set driver NULL
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
        }
        if {$driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]] || [llength [$net getBTerms]]} {
            fail "clock gate [$inst getName] has its test enable on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on a tie to 0"
        }
        $enable disconnect
        $enable connect $test_mode_net
        dict set ties [$driver getName] $net
        incr moved
    }
    # a tie cell that drove only test enables goes with its net
    set removed 0
    dict for {name net} $ties {
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy [$block findInst $name]
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts "clock gates: $gates, $moved test enables moved from a tie to $::test_mode_port, $removed tie cells removed"
}

# figures
proc utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} continue
        set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    }
    expr {$used / ([$core dx] * double([$core dy]))}
}

proc report_figures {stage} {
    set file $::build/reports/$stage.txt
    set cells 0
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        incr cells
        if {[string match SDFH* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} { incr flops }
    }
    set out [open $file w]
    puts $out "stage $stage"
    puts $out "instances $cells"
    puts $out "flops $flops"
    puts $out [format "utilization %.1f%%" [expr {100 * [utilization]}]]
    puts $out [format "wns %.1f ps" [expr {min(0, [worst_slack -max])}]]
    puts $out [format "tns %.1f ps" [total_negative_slack -max]]
    close $out
    report_design_area
}

# corners
# several corners in one session, so that repair sees setup at the slow one and hold at the fast one
proc load_stage_corners {name corners} {
    define_corners {*}$corners
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    foreach corner $corners {
        foreach lib [kit_libs $corner] { read_liberty -corner $corner $lib }
    }
    read_db $::build/$name.odb
}

# port budgets count from the built tree, so the constraints are read again once it stands
proc read_tree_constraints {mode {free_test_controls 1}} {
    set ::clock_tree_built 1
    read_constraints $mode $free_test_controls
    set_propagated_clock [all_clocks]
}

# clock tree figures
# latency is taken midway between the early and late arrival, as the port budgets take it
proc clock_latencies {clock corner} {
    set head "($clock ^) r "
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} continue
        dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
    }
    return $found
}

# clock gates between the clock's source and each sink pin, found forward through buffers, inverters and gates
proc clock_gate_levels {clock} {
    set levels {}
    set queue {}
    foreach source [get_property [get_clocks $clock] sources] {
        lappend queue [get_nets -of_objects $source] 0
    }
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net level]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set next $level
            } elseif {[string match ICG* $master]} {
                set next [expr {$level + 1}]
            } else {
                dict set levels [get_full_name $pin] $level
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set load [get_nets -quiet -of_objects $output]
                if {[llength $load]} { lappend queue $load $next }
            }
        }
    }
    return $levels
}

# count, least, mean and greatest latency of the flops, the SRAMs and the hardened blocks' clock pins
# at one corner, clock gates left out, and of the flops by the number of gates that their clock passes
proc clock_tree_figures {clock corner {levels {}}} {
    set groups {flops {} srams {} blocks {}}
    dict for {name latency} [clock_latencies $clock $corner] {
        set cell [get_cells -of_objects [get_pins $name]]
        if {[get_property $cell is_memory]} {
            dict lappend groups srams $latency
        } elseif {[get_property $cell ref_name] in $::block_masters} {
            dict lappend groups blocks $latency
        } elseif {![string match ICG* [get_property $cell ref_name]]} {
            dict lappend groups flops $latency
            if {[dict exists $levels $name]} { dict lappend groups "level [dict get $levels $name]" $latency }
        }
    }
    dict map {kind values} $groups {
        if {![llength $values]} continue
        list [llength $values] [tcl::mathfunc::min {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [tcl::mathfunc::max {*}$values]
    }
}

proc report_clock_tree {file clock corners} {
    set levels [clock_gate_levels $clock]
    set out [open $file w]
    puts $out [format "%-8s %-6s %6s %8s %8s %8s %8s" corner sinks count min mean max spread]
    set by_level {}
    foreach corner $corners {
        set rows {}
        dict for {kind figures} [clock_tree_figures $clock $corner $levels] {
            lassign $figures count low mean high
            if {[string match "level *" $kind]} {
                lappend rows [format "%-8s %6d %6d %8.1f %8.1f %8.1f %8.1f" $corner [lindex $kind 1] $count $low $mean $high [expr {$high - $low}]]
            } else {
                puts $out [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $corner $kind $count $low $mean $high [expr {$high - $low}]]
            }
        }
        lappend by_level {*}[lsort -index 1 -integer $rows]
    }
    puts $out ""
    puts $out "flops by the clock gates that their clock passes"
    puts $out [format "%-8s %6s %6s %8s %8s %8s %8s" corner gates count min mean max spread]
    puts $out [join $by_level \n]
    close $out
}

proc report_corner_timing {file corners} {
    set out [open $file w]
    puts $out [format "%-8s %12s %12s %12s %12s" corner "setup worst" "setup tns" "hold worst" "hold tns"]
    foreach corner $corners {
        puts $out [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    close $out
}

# eco
# setup and hold at each corner and the electrical violations, as lines of the change report
proc eco_timing {} {
    set lines [list [format "%-8s %12s %12s %12s %12s" corner "setup worst" "setup tns" "hold worst" "hold tns"]]
    foreach corner $::timing_corners {
        lappend lines [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    lappend lines [format "violations: slew %d, capacitance %d, fanout %d" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    return $lines
}

proc eco_violations {} {
    set found {}
    foreach corner $::timing_corners {
        if {[worst_slack -max -scene $corner] < 0} { lappend found "setup $corner" }
        if {[worst_slack -min -scene $corner] < 0} { lappend found "hold $corner" }
    }
    foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
            fanout [sta::max_fanout_violation_count]] {
        if {$count} { lappend found "$kind $count" }
    }
    return $found
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# every placed cell but fill, with its master and place, and every net's wire and pins
proc layout_snapshot {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set wires {}
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set wires $name none
        } else {
            set box [$wire getBBox]
            dict set wires $name [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set pins $name [net_pins $net]
    }
    dict create cells $cells wires $wires pins $pins
}

# cells added, removed, resized and moved since a snapshot
proc cell_changes {start} {
    set changes {added {} removed {} resized {} moved {}}
    set now [dict get [layout_snapshot] cells]
    dict for {name cell} [dict get $start cells] {
        if {![dict exists $now $name]} {
            dict lappend changes removed $name
            continue
        }
        lassign $cell master location orient
        lassign [dict get $now $name] end_master end_location end_orient
        if {$master ne $end_master} { dict lappend changes resized "$name ($master to $end_master)" }
        if {$location ne $end_location || $orient ne $end_orient} { dict lappend changes moved $name }
    }
    dict for {name cell} $now {
        if {![dict exists [dict get $start cells] $name]} { dict lappend changes added "$name ([lindex $cell 0])" }
    }
    return $changes
}

# new and resized cells are legalized into free sites, while every other cell is put back where it stood
# and locked, since the repair may move cells along late paths
proc legalize_changed {start} {
    set cells [dict get $start cells]
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} continue
        lassign [dict get $cells $name] master location orient
        if {$master ne [[$inst getMaster] getName] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setOrient $orient
        $inst setLocation {*}$location
        lappend held $inst
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement
}

# the wires of every net whose pins changed, or that reaches a cell that changed, go, so that the router joins them again
proc clear_changed_wires {start} {
    set block [ord::get_db_block]
    set cells [dict get $start cells]
    set pins [dict get $start pins]
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
            dict set nets $name $net
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    dict size $nets
}

proc write_eco_report {file before start {after {}}} {
    set out [open $file w]
    puts $out "before"
    puts $out [join $before \n]
    if {![llength $after]} {
        puts $out "\nno violation to repair: nothing changed"
        close $out
        return
    }
    set changes [cell_changes $start]
    set wires [dict get $start wires]
    set rerouted {}
    dict for {name shape} [dict get [layout_snapshot] wires] {
        if {![dict exists $wires $name] || [dict get $wires $name] ne $shape} { lappend rerouted $name }
    }
    puts $out ""
    foreach kind {added removed resized moved} {
        set names [lsort [dict get $changes $kind]]
        puts $out "cells $kind [llength $names]"
        foreach name $names { puts $out "  $name" }
        puts "eco: cells $kind [llength $names]"
    }
    puts $out "nets rerouted [llength $rerouted]"
    foreach name [lsort $rerouted] { puts $out "  $name" }
    puts "eco: nets rerouted [llength $rerouted]"
    puts $out "\nafter"
    puts $out [join $after \n]
    close $out
}

# incremental route of what changed since the snapshot, then fill
proc eco_route {start} {
    set cleared [clear_changed_wires $start]
    puts "eco: $cleared nets cleared for the router"
    global_route -end_incremental -congestion_report_file $::build/reports/eco_congestion.rpt
    lassign [split $::signal_layers -] bottom_layer top_layer
    set drc_report $::build/reports/eco_drc.rpt
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    if {[file size $drc_report]} { fail "routing violations left after the ECO, listed in $drc_report" }
    set antennas [check_antennas -report_file $::build/reports/eco_antennas.txt]
    if {$antennas} { fail "$antennas nets break the antenna rules after the ECO's route" }
    filler_placement $::fill_cells
    global_connect
    check_placement
    check_macros
    check_supplies
}
