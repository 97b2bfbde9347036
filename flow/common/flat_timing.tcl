source flow/common/procs.tcl
flow_setup

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set partition_reports $::env(FLAT_PARTITION_REPORTS)
set top_tree [expr {$top_spef ne ""}]

# limits, in ps
proc limit {name value} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $value
}
set max_insertion [limit FLAT_MAX_INSERTION 590]
set max_partition_insertion [limit FLAT_MAX_PARTITION_INSERTION 350]
set max_partition_skew [limit FLAT_MAX_PARTITION_SKEW 80]
set max_block_skew [limit FLAT_MAX_BLOCK_SKEW 100]
set setup_corners {SS}
set hold_corners {SS FF}
set partition_master precoder_partition
set partition_count 8
set physical_only {TAPCELL* FILLER* DECAP*}

file mkdir [file dirname $out]
set report [open $out.txt w]
set misses {}

proc say {line} {
    puts $line
    puts $::report $line
    flush $::report
}

proc miss {text} {
    lappend ::misses $text
    say "miss: $text"
}

proc stop {text} {
    say "summary $::mode $::corner: $text: FAIL"
    say "verdict FAIL"
    close $::report
    exit 1
}

proc ps {value} { format %.1f $value }
proc ps_or_none {value} { expr {$value eq "" ? "-" : [ps $value]} }

say "flat timing of $design, mode $mode, corner $corner"

# inputs
set inputs [list $top_netlist $partition_netlist $partition_spef $sdc_dir/$mode.sdc \
    $partition_reports/9_final_timing.txt $partition_reports/9_final_clock_tree.txt]
if {$top_tree} { lappend inputs $top_spef }
foreach file $inputs {
    if {![file readable $file]} { stop "$file is missing" }
}

# libraries
set macro_libs [list $kit/lib/NLDM/fakeram_256x64.lib]
array set block_libs [list $corner {}]
define_corners $corner
foreach lib [kit_libs $corner] { read_liberty $lib }

# timer settings of the tool, where the make file names them
if {[info exists ::env(TIMER_SETTINGS)] && $::env(TIMER_SETTINGS) ne ""} { source $::env(TIMER_SETTINGS) }

# netlists
# no LEF is read, so the design is linked from Liberty alone and keeps its hierarchy for read_spef -path
read_verilog $partition_netlist
read_verilog $top_netlist
if {![link_design $design]} { stop "$design does not link" }

set unlinked {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne ""} continue
    set master [get_property $cell ref_name]
    if {[llength [lmap pattern $physical_only { if {[string match $pattern $master]} { set pattern } else continue }]]} continue
    lappend unlinked [get_full_name $cell]
}
if {[llength $unlinked]} { stop "[llength $unlinked] instances unlinked, such as [lrange $unlinked 0 4]" }

set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition_master"] { get_full_name $cell }]]
if {[llength $partitions] != $partition_count} {
    stop "$partition_count instances of $partition_master expected, [llength $partitions] found"
}
foreach partition $partitions {
    if {![get_property [get_cells $partition] is_hierarchical] || ![llength [get_cells -quiet $partition/*]]} {
        stop "$partition is not linked to the netlist of $partition_master"
    }
}
say "netlists: $top_netlist with $partition_count instances of $partition_netlist, linked flat"

# parasitics
# each file must annotate drivers that had none, so that a read which matched no net stops the check
proc unannotated {} {
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated} $text -> count]} { stop "report_parasitic_annotation gave no count" }
    return $count
}
set open_drivers [unannotated]
if {$top_tree} {
    read_spef $top_spef
    set left [unannotated]
    if {$left >= $open_drivers} { stop "$top_spef annotated no driver" }
    say "parasitics: $top_spef on the top, [expr {$open_drivers - $left}] drivers"
    set open_drivers $left
} else {
    say "parasitics: none for the top, whose wires are timed on pin loads alone without wire delay"
}
foreach partition $partitions {
    read_spef -path $partition $partition_spef
    set left [unannotated]
    if {$left >= $open_drivers} { stop "$partition_spef annotated no driver of $partition" }
    set open_drivers $left
}
say "parasitics: $partition_spef on each of $partitions"
with_output_to_variable annotation { report_parasitic_annotation }
regexp {(\d+) partially} $annotation -> partly
say "parasitics: $open_drivers drivers without any, [expr {[info exists partly] ? $partly : 0}] with some"

# constraints
# the port budgets take the mean register arrival only once a tree stands at the top
set ::clock_tree_built $top_tree
if {!$top_tree} {
    # with no tree at the top, the clock ports are left without the driving cell of the constraints,
    # which would otherwise charge the whole unbuffered top clock net to each partition's root buffer
    rename set_driving_cell constraints_set_driving_cell
    proc set_driving_cell {args} {
        set sources {}
        foreach clock [all_clocks] { lappend sources {*}[lmap source [get_property $clock sources] { get_full_name $source }] }
        set ports [lmap port [lindex $args end] { if {[get_full_name $port] in $sources} continue; set port }]
        constraints_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
}
read_strict_sdc $sdc_dir/$mode.sdc
if {!$top_tree} {
    rename set_driving_cell {}
    rename constraints_set_driving_cell set_driving_cell
}

# clocks
proc partition_of {name} {
    if {[regexp {^(u_partition_\d+)/} $name -> partition]} { return $partition }
    return ""
}

if {$top_tree} {
    set_propagated_clock [all_clocks]
    say "clocks: propagated through the top and the partitions"
} else {
    # the spine's flops get the mean latency of the partitions' flops, as a balanced top tree would
    # give them, so that paths across the boundaries see no skew that the tree is built to remove
    set roots {}
    foreach partition $partitions {
        foreach pin [get_pins -of_objects [get_nets $partition/clk]] {
            if {[string match $partition/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
                lappend roots $pin
            }
        }
    }
    if {[llength $roots] < $partition_count} { stop "clock roots of the partitions not found" }
    set_propagated_clock $roots
    set inside_latencies [dict values [dict filter [clock_latencies clk $corner] script {name latency} {
        expr {[partition_of $name] ne ""}
    }]]
    if {![llength $inside_latencies]} { stop "no flops found on clk in the partitions" }
    set spine_latency [expr {[tcl::mathop::+ {*}$inside_latencies] / double([llength $inside_latencies])}]
    set_clock_latency $spine_latency [get_clocks clk]
    say "clocks: ideal at the top (no tree there yet), with clk latency [ps $spine_latency] ps at the spine;"
    say "clocks: propagated inside the partitions from [llength $roots] root pins, driven ideally from the top"
}

# setup and hold by clock
proc group_slacks {clock side} {
    set worst ""
    set total 0.0
    if {[catch {find_timing_paths -path_delay $side -path_group $clock -group_path_count 200000 \
            -endpoint_path_count 1 -sort_by_slack} ends]} { return {"" 0.0} }
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq ""} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}] } else break
    }
    list $worst $total
}

say ""
say [format "%-10s %12s %12s %12s %12s" clock "setup worst" "setup tns" "hold worst" "hold tns"]
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    lassign [group_slacks $name max] setup_worst setup_total
    lassign [group_slacks $name min] hold_worst hold_total
    if {$setup_worst eq "" && $hold_worst eq ""} {
        say [format "%-10s %12s" $name "no paths"]
        continue
    }
    say [format "%-10s %12s %12.1f %12s %12.1f" $name [ps_or_none $setup_worst] $setup_total [ps_or_none $hold_worst] $hold_total]
}
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
say [format "%-10s %12.1f %12.1f %12.1f %12.1f" all $setup_worst [total_negative_slack -max] $hold_worst [total_negative_slack -min]]
if {$corner in $setup_corners && $setup_worst < 0} { miss "setup worst slack [ps $setup_worst] ps" }
if {$corner in $hold_corners && $hold_worst < 0} { miss "hold worst slack [ps $hold_worst] ps" }

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > ${out}_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > ${out}_hold_paths.txt

# paths across partition boundaries
set boundary {}
foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
        if {[get_full_name $pin] ne "$partition/clk"} { lappend boundary $pin }
    }
}
set crossing_file [open ${out}_crossings.txt w]
say ""
foreach side {max min} check {setup hold} {
    set found {}
    foreach end [find_timing_paths -path_delay $side -through $boundary -group_path_count 400 \
            -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        set from [partition_of [get_full_name $start]]
        set to [partition_of [get_full_name $finish]]
        if {($from eq "") == ($to eq "")} continue
        lappend found [list [get_property $end slack] [expr {$from eq "" ? "into $to" : "out of $from"}] \
            [get_full_name $start] [get_full_name $finish]]
    }
    set found [lsort -real -index 0 $found]
    say "worst $check paths across a partition boundary"
    foreach path [lrange $found 0 4] {
        lassign $path slack direction start finish
        say [format "  %8.1f  %-20s %s -> %s" $slack $direction $start $finish]
    }
    foreach path [lrange $found 0 2] {
        lassign $path slack direction start finish
        with_output_to_variable text { report_checks -path_delay $side -from $start -to $finish -format full_clock_expanded }
        puts $crossing_file $text
    }
}
close $crossing_file

# endpoint slack inside each partition
foreach pin [all_registers -data_pins] {
    set partition [partition_of [get_full_name $pin]]
    if {$partition eq ""} continue
    foreach side {max min} {
        set slack [get_property $pin slack_$side]
        if {$slack eq "INF" || abs($slack) > 1e20} continue
        if {![info exists inside($partition,$side)] || $slack < $inside($partition,$side)} {
            set inside($partition,$side) $slack
        }
    }
}

# clock latency
# midway between early and late arrival, like clock_latencies, for pins that are no register clock pins
proc midway_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene $::corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2}
}

proc spread {values} {
    if {![llength $values]} { return {0 0 0 0} }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] $high
}

set clock_file [open ${out}_clock.txt w]
proc clock_row {group values} {
    lassign [spread $values] count low mean high
    set line [format "%-10s %-16s %7d %8.1f %8.1f %8.1f %8.1f" $::clock_name $group $count $low $mean $high [expr {$high - $low}]]
    puts $::clock_file $line
    say $line
    list $count $low $mean $high
}

set sram_pins {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "is_memory"] -filter "is_register_clock"] {
    dict set sram_pins [get_full_name $pin] 1
}
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"]

say ""
say "clock latency, [expr {$top_tree ? "propagated" : "ideal at the top"}], in ps"
say [format "%-10s %-16s %7s %8s %8s %8s %8s" clock group count min mean max spread]
foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    array unset groups
    foreach group [concat block spine $partitions srams gates] { set groups($group) {} }
    dict for {name latency} [clock_latencies $clock_name $corner] {
        set partition [partition_of $name]
        if {[dict exists $sram_pins $name]} {
            lappend groups(srams) $latency
            continue
        }
        lappend groups(block) $latency
        if {$partition eq ""} {
            lappend groups(spine) $latency
        } else {
            lappend groups($partition) $latency
        }
    }
    foreach pin $gate_pins {
        set latency [midway_arrival $pin $clock_name]
        if {$latency ne ""} { lappend groups(gates) $latency }
    }

    if {$clock_name ne "clk"} {
        foreach group {block srams gates} {
            if {[llength $groups($group)]} { clock_row $group $groups($group) }
        }
        continue
    }

    # clk is judged
    lassign [clock_row block $groups(block)] count low mean high
    if {!$count} { stop "no flops found on clk" }
    if {$top_tree} {
        set insertion $high
        set block_skew [expr {$high - $low}]
        if {$insertion > $max_insertion} { miss "clk insertion [ps $insertion] ps, over $max_insertion ps" }
        if {$block_skew > $max_block_skew} { miss "clk skew over the block [ps $block_skew] ps, over $max_block_skew ps" }
    }
    clock_row spine $groups(spine)
    set partition_insertion 0
    set partition_skew 0
    foreach partition $partitions {
        if {![llength $groups($partition)]} { stop "no flops found on clk in $partition" }
        set root [midway_arrival [get_pins $partition/clk] $clock_name]
        if {$root eq ""} { stop "clk does not reach $partition/clk" }
        lassign [clock_row "$partition" [lmap value $groups($partition) { expr {$value - $root}}]] count low mean high
        set part($partition) [list [expr {$high - $low}] $high]
        set partition_insertion [expr {max($partition_insertion, $high)}]
        set partition_skew [expr {max($partition_skew, $high - $low)}]
        if {$high > $max_partition_insertion} { miss "$partition clk delay [ps $high] ps, over $max_partition_insertion ps" }
        if {$high - $low > $max_partition_skew} { miss "$partition clk skew [ps [expr {$high - $low}]] ps, over $max_partition_skew ps" }
    }
    clock_row srams $groups(srams)
    clock_row gates $groups(gates)
}
close $clock_file
say "partition rows count from each instance's clk pin"

# partitions
say ""
say [format "%-16s %10s %10s %10s %10s" instance "setup" "hold" "clk delay" "clk skew"]
set flat_hold ""
foreach partition $partitions {
    lassign $part($partition) skew delay
    set setup [expr {[info exists inside($partition,max)] ? [ps $inside($partition,max)] : "-"}]
    set hold [expr {[info exists inside($partition,min)] ? [ps $inside($partition,min)] : "-"}]
    say [format "%-16s %10s %10s %10.1f %10.1f" $partition $setup $hold $delay $skew]
    if {$hold ne "-" && ($flat_hold eq "" || $hold < [lindex $flat_hold 0])} { set flat_hold [list $hold $partition] }
}

# the partition alone
set alone_hold ""
set alone_clock ""
foreach line [split [read [set file [open $partition_reports/9_final_timing.txt]]] \n] {
    if {[lindex $line 0] eq $corner} { set alone_hold [lindex $line 3] }
}
close $file
foreach line [split [read [set file [open $partition_reports/9_final_clock_tree.txt]]] \n] {
    if {[lindex $line 0] eq $corner && [lindex $line 1] eq "flops"} { set alone_clock [lrange $line 3 6] }
}
close $file
if {$alone_hold eq "" || $alone_clock eq ""} {
    set comparison "partition alone: no $corner figures in $partition_reports"
} else {
    lassign $alone_clock low mean high skew
    set comparison "partition alone: hold worst $alone_hold ps, clk $low to $high ps (skew $skew)"
    append comparison "; flat: hold worst [lindex $flat_hold 0] ps in [lindex $flat_hold 1],"
    append comparison " clk delay up to [ps $partition_insertion] ps, skew up to [ps $partition_skew] ps"
}

# verdict
say ""
set clock_state [expr {$top_tree ? "propagated" : "ideal at the top"}]
set figures "setup [ps $setup_worst] ps, hold [ps $hold_worst] ps, partition clk delay [ps $partition_insertion] ps, skew [ps $partition_skew] ps"
if {$top_tree} {
    append figures ", block insertion [ps $insertion] ps, skew [ps $block_skew] ps"
} else {
    append figures ", block insertion and skew not judged"
}
set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
say "summary $mode $corner: $figures, top clock $clock_state: $verdict"
say "comparison $mode $corner: $comparison"
say "verdict $verdict"
close $report
