# port budgets and port slacks of one mode and corner, read as the sign-off timer reads the block
set sdc $::env(SDC)
set out $::env(OUT)
set spef $::env(SPEF)
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC)}]
set records [open $out.part w]

proc record {args} { puts $::records [join $args \t] }

proc stop {message} {
    puts "Error: $message"
    record error $message
    close $::records
    exit 1
}

foreach file [concat $sdc $spef $::env(NETLIST) $::env(LIBS) $::env(LEFS)] {
    if {![file readable $file]} { stop "$file is missing" }
}

# libraries and netlist
catch { suppress_message STA 1212 }
foreach lib $::env(LIBS) { read_liberty $lib }
# the sign-off procedure leaves macros out of the mean only where it sees their LEF
foreach lef $::env(LEFS) { read_lef $lef }
read_verilog $::env(NETLIST)
if {[catch { link_design $::env(TOP) } message] || ![llength [get_cells -quiet *]]} { stop "$::env(TOP) does not link: $message" }

# a file that matched no net would leave every driver without parasitics, so that stops the session
proc unannotated {} {
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated} $text -> count]} { stop "report_parasitic_annotation gave no count" }
    return $count
}
set open_drivers [unannotated]
read_spef $spef
set left [unannotated]
if {$left >= $open_drivers} { stop "$spef annotated no driver" }
record parasitics $spef $left

# budgets as the constraints set them
set budgets {}
proc budget {direction real args} {
    set words $args
    sta::parse_key_args set_${direction}_delay words keys {-clock -reference_pin} \
        flags {-rise -fall -max -min -clock_fall -add_delay -source_latency_included -network_latency_included}
    if {[llength $words] != 2} { stop "set_${direction}_delay $args: expected a delay and ports" }
    lassign $words delay objects
    set clock [expr {[info exists keys(-clock)] ? [get_name [sta::get_clock_error clock $keys(-clock)]] : "-"}]
    set reference "-"
    if {[info exists keys(-reference_pin)]} {
        set pin [sta::get_port_pin_error pin $keys(-reference_pin)]
        set reference [get_full_name $pin]
        set ::reference_pins($reference) $pin
    }
    if {[info exists flags(-clock_fall)]} { stop "set_${direction}_delay $args: a budget on the falling edge is not supported" }
    set sides [expr {[info exists flags(-max)] ? "max" : [info exists flags(-min)] ? "min" : "max min"}]
    foreach pin [sta::get_port_pins_error objects $objects] {
        foreach side $sides { lappend ::budgets [list [get_full_name $pin] $direction $side $clock $delay $reference] }
    }
    uplevel 1 [list $real {*}$args]
}
foreach direction {input output} {
    rename ::set_${direction}_delay ::handoff_set_${direction}_delay
    interp alias {} ::set_${direction}_delay {} ::budget $direction ::handoff_set_${direction}_delay
}

# constraints
if {$flow_sdc} {
    set ::clock_tree_built 1
} else {
    # a hand-off SDC must stand alone, since the chip's timer has none of the project's or the sign-off tool's files
    rename ::source ::handoff_source
    proc ::source {args} { error "couldn't read file \"[lindex $args end]\": a hand-off SDC sources nothing" }
}
if {[catch { read_sdc $sdc } message]} { stop "$sdc: $message" }
if {!$flow_sdc} {
    rename ::source {}
    rename ::handoff_source ::source
}
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# a load set after the constraints asked for an arrival is timed wrongly until the parasitics are read again
read_spef $spef

# clock arrival at each reference pin, early and late, for the rising edge
set references {}
set ports {}
foreach entry $budgets {
    lassign $entry port direction side clock delay reference
    record budget {*}$entry
    dict set ports $port 1
    if {$reference ne "-"} { dict set references $clock $reference 1 }
}
dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
        with_output_to_variable text [list report_arrival -digits 6 $::reference_pins($pin)]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $early] ||
            ![string is double -strict $late]} {
            stop "no rising arrival of $clock at $pin: [string map {\n { }} $text]"
        }
        record reference $clock $pin $early $late
    }
}

# worst slack of each port that has a budget, INF where no path is timed
proc slack {port side} {
    set value [get_property $port slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e20} { return INF }
    return [format %.4f $value]
}
foreach name [dict keys $ports] {
    set port [get_ports $name]
    record slack $name [slack $port max] [slack $port min]
}

record end
close $records
file rename -force $out.part $out
