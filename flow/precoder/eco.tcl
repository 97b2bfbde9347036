source flow/common/procs.tcl
flow_setup
load_stage_corners 8_final $timing_corners
read_tree_constraints $flow_mode
read_spef $build/final.spef

# the release's routed top is the start, and the ECO's own folder takes every output
set build [file normalize $::env(FLOW_BUILD)/precoder_eco]
file mkdir $build $build/reports

proc report_clock_slacks {file} {
    set lines [list [format "%-8s %-10s %12s %12s" corner clock "setup worst" "hold worst"]]
    foreach corner $::timing_corners {
        foreach clock [all_clocks] {
            set name [get_full_name $clock]
            set slacks {}
            foreach delay {max min} {
                set path [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1 -scene $corner]
                lappend slacks [expr {[llength $path] ? [format %.1f [get_property $path slack]] : "none"}]
            }
            lappend lines [format "%-8s %-10s %12s %12s" $corner $name {*}$slacks]
        }
    }
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
}

report_clock_slacks $build/reports/eco_timing_before.txt

# the start, for the report of changes
set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return none }
    set box [$wire getBBox]
    list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set start_wires {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set start_wires [$net getName] [wire_shape $net] }
}

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# registers of the change
proc register {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { fail "no register $name" }
    return $inst
}
proc output {inst pin} { [$inst findITerm $pin] getNet }
set busy [register {u_apb_regs.busy$_SDFFE_PP0P_}]
set request [register {u_apb_regs.request$_SDFFE_PP0P_}]
set acknowledge [register {u_apb_regs.u_acknowledge_sync.stage2$_DFF_P_}]
set link_stage [register {u_link_reset.stage2$_DFF_PN0_}]
set shadows [lmap inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {u_apb_regs.shadow_*} $name] || [string match {*shadow_status\\\[8\\\]*} $name]} continue
    set inst
}]
if {[llength $shadows] != 144} { fail "[llength $shadows] shadow registers found, not 144" }

# link_rst_n
# the scan bypass after the synchronizer's last stage gives the reset active high, and an inverter on it link_rst_n
set bypass_loads [lmap iterm [[output $link_stage QN] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
if {[llength $bypass_loads] != 1} { fail "u_link_reset.stage2 drives [llength $bypass_loads] pins, not the bypass alone" }
set link_reset NULL
foreach iterm [[[lindex $bypass_loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} { set link_reset [$iterm getNet] }
}
set link_rst_n NULL
foreach iterm [$link_reset getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
        set link_rst_n [output $inst Y]
        break
    }
}
if {$link_rst_n eq "NULL"} { fail "no inverter after the link reset's bypass" }
puts "link_rst_n: net [$link_rst_n getName], after [[[lindex $bypass_loads 0] getInst] getName]"

# a new cell and the net on its output, named apart since the netlist readers refuse a cell and a net of one name
proc add_cell {master name x y inputs} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_gate]
    if {$inst eq "NULL"} { fail "cell ${name}_gate of $master not made" }
    foreach {pin net} $inputs { [$inst findITerm $pin] connect $net }
    set net [odb::dbNet_create $::block $name]
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set ::added [$inst getName] $inst
    return $net
}
set added {}

# keep = finish | link_rst_n, with finish = busy & (acknowledge_sync == request); the flops give QN
lassign [$busy getLocation] x y
set differs [add_cell XOR2x1_ASAP7_75t_R eco_handshake_differs $x $y [list A [output $acknowledge QN] B [output $request QN]]]
set finish [add_cell NOR2x1_ASAP7_75t_R eco_finish $x $y [list A [output $busy QN] B $differs]]
set keep [add_cell OR2x2_ASAP7_75t_R eco_keep $x $y [list A $finish B $link_rst_n]]
set touched [list [output $acknowledge QN] [output $request QN] [output $busy QN] $link_rst_n]

# keep's tree, one buffer to each band of shadow registers by height
set bands 8
set band_size [expr {int(ceil([llength $shadows] / double($bands)))}]
set sorted [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} $shadows]
set index 0
for {set band 0} {$band < $bands} {incr band} {
    set members [lrange $sorted [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set branch [add_cell BUFx4_ASAP7_75t_R eco_keep_$band [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] [list A $keep]]

    # each register's next state, and-ed with keep ahead of D
    foreach inst $members {
        set data [$inst findITerm D]
        set next [$data getNet]
        $data disconnect
        lassign [$inst getLocation] x y
        set cleared [add_cell AND2x2_ASAP7_75t_R eco_clear_$index $x $y [list A $next B $branch]]
        $data connect $cleared
        lappend touched $next
        incr index
    }
}
puts "eco: [dict size $added] cells added, [llength $shadows] registers cleared by link_rst_n"

# placement
# the start's cells are locked while the new ones are legalized into free sites beside their registers
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]]} continue
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $held { $inst setPlacementStatus $status }
check_placement

# route
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $build/reports/eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
if {[file size $drc_report]} { fail "routing violations left, listed in $drc_report" }
set antennas [check_antennas -report_file $build/reports/eco_antennas.txt]
if {$antennas} { fail "$antennas nets break the antenna rules after the ECO's route" }

# fill
filler_placement $fill_cells
global_connect
check_placement
check_macros
check_supplies

# changes against the start
set end_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set end_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set removed {}
set resized {}
set moved {}
dict for {name cell} $start_cells {
    if {![dict exists $end_cells $name]} {
        lappend removed $name
        continue
    }
    lassign $cell master location
    lassign [dict get $end_cells $name] end_master end_location
    if {$master ne $end_master} { lappend resized $name }
    if {$location ne $end_location} { lappend moved $name }
}
set routed {}
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_wires $name]} {
        lappend routed $name
    } elseif {[dict get $start_wires $name] ne [wire_shape $net]} {
        lappend rerouted $name
    }
}
set touched_names [lmap net $touched { $net getName }]
set neighbours [lmap name $rerouted { if {$name in $touched_names} continue; set name }]
set out [open $build/reports/eco_changes.txt w]
puts $out "cells added [dict size $added]: [lsort [dict keys $added]]"
puts $out "cells removed [llength $removed]: $removed"
puts $out "cells resized [llength $resized]: $resized"
puts $out "cells moved [llength $moved]: $moved"
puts $out "nets routed new [llength $routed]: [lsort $routed]"
puts $out "nets rerouted [llength $rerouted]: [lsort $rerouted]"
puts $out "nets rerouted beside the edit [llength $neighbours]: [lsort $neighbours]"
close $out
puts "eco: cells added [dict size $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"
puts "eco: nets routed new [llength $routed], rerouted [llength $rerouted], of which [llength $neighbours] beside the edit ([lsort $neighbours])"
if {[llength $removed] || [llength $resized] || [llength $moved]} { fail "cells of the start changed, listed in $build/reports/eco_changes.txt" }

# the database and DEF go out before extraction, which drops the router's patches
save_stage 8_final
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# routed timing
# the constraints stay as read before the edits: read a second time in this session, they gave
# clk's output budgets another latency, 11 ps worse at TT than a session of its own reads
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
read_spef $build/final.spef
check_endpoints
report_figures 8_final
report_clock_tree $build/reports/8_final_clock_tree.txt [get_full_name [lindex [all_clocks] 0]] $timing_corners
report_corner_timing $build/reports/8_final_timing.txt $timing_corners
report_clock_slacks $build/reports/eco_timing_after.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/8_final_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/8_final_hold_paths.txt
report_checks -path_delay min_max -through [get_nets eco_keep] -format full_clock_expanded > $build/reports/eco_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/8_final_electrical.txt
