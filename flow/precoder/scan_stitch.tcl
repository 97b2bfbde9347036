source flow/common/procs.tcl
flow_setup
load_stage 3_global_place
read_constraints $flow_mode

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} { fail "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

proc port_x {name} {
    set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
    expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}

# a buffer in the spine's top row, below the port's pin
proc port_buffer {name} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::port_buffer] [string map {[ _ ] {}} $name]_buffer]
    set top [lindex [lsort -integer [lmap row [$::block getRows] { lindex [$row getOrigin] 1 }]] end]
    $buffer setLocation [expr {int([port_x $name] * $::dbu)}] $top
    $buffer setPlacementStatus PLACED
    return $buffer
}

# the port's tie cell gives way to a buffer
proc drive_port {name from} {
    set out [port_net $name]
    foreach iterm [$out getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        if {![llength [lmap term [$driver getITerms] { if {[$term getNet] ne "NULL" && [$term getSigType] eq "SIGNAL"} { set term } else continue }]]} {
            odb::dbInst_destroy $driver
        }
    }
    set buffer [port_buffer $name]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $out
}

# flops by clock
# clocks are looked up before the first edit, which sends the timer back to its start
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set clocks [lmap clock [get_property [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK] clocks] { get_name $clock }]
    lassign [$inst getLocation] x y
    dict lappend flops [lindex $clocks 0] [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# walk in vertical strips, up one and down the next, from the end nearer the scan input
proc serpentine {members start_x} {
    set members [lsort -real -index 1 $members]
    set west [lindex $members 0 1]
    set east [lindex $members end 1]
    set from_east [expr {abs($east - $start_x) < abs($west - $start_x)}]
    set strips {}
    foreach flop $members {
        set offset [expr {$from_east ? $east - [lindex $flop 1] : [lindex $flop 1] - $west}]
        dict lappend strips [expr {int($offset / $::scan_strip)}] $flop
    }
    set order {}
    foreach strip [lsort -integer [dict keys $strips]] {
        set direction [expr {$strip % 2 ? "-increasing" : "-decreasing"}]
        lappend order {*}[lmap flop [lsort -real $direction -index 2 [dict get $strips $strip]] { lindex $flop 0 }]
    }
    return $order
}

# a chain that ends on a synchronizer's first stage would let shift data race into the crossing check,
# so such a flop trades places with the last flop that is none
proc clear_end {order} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set name [[lindex $order $index] getName]
        if {![llength [lmap pattern $::scan_no_chain_end { if {[string match $pattern $name]} { set pattern } else continue }]]} break
    }
    if {$index < 0} { fail "a chain holds synchronizer stages only" }
    set end [lindex $order $last]
    set order [lreplace $order $last $last [lindex $order $index]]
    lreplace $order $index $index $end
}

proc stitch_from {previous order} {
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [output_net [$inst findITerm QN] [$inst getName]_QN]
    }
    return $previous
}

proc stitch {chain order} {
    set buffer [port_buffer ${::scan_in_port}\[$chain\]]
    [$buffer findITerm A] connect [port_net ${::scan_in_port}\[$chain\]]
    stitch_from [output_net [$buffer findITerm Y] [$buffer getName]_Y] $order
}

# the clk chains' inputs reach their partitions from the RTL, through the buffers of placement
proc fed_by_port {iterm name} {
    set port_net [[$::block findBTerm $name] getNet]
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {$net eq $port_net} { return 1 }
        set buffer ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} { set buffer [$driver getInst] }
        }
        if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} { return 0 }
        set net [[$buffer findITerm A] getNet]
    }
    return 0
}

# partition chain lengths, where the partition flow has logged them
set partition_lengths {}
set partition_log $::env(FLOW_BUILD)/partition/4_scan_stitch.log
if {[file exists $partition_log]} {
    set log [open $partition_log]
    foreach line [split [read $log] \n] {
        if {[regexp {^scan: chain (\d+) has (\d+) flops} $line -> chain count]} { dict set partition_lengths $chain $count }
    }
    close $log
}

# clk chains
# the RTL feeds chain k mod 2 of partition k/2 from input k; the spine's clk flops are cut, west to
# east, into one share a chain, which follows the partition's chain out to the chain's output
set clk_flops [lsort -real -index 1 [dict get $flops clk]]
set share [expr {[llength $clk_flops] / double($scan_clk_chains)}]
set lengths {}
for {set chain 0} {$chain < $scan_clk_chains} {incr chain} {
    set partition [$block findInst u_partition_[expr {$chain / $partition_scan_chains}]]
    set inner [expr {$chain % $partition_scan_chains}]
    set partition_in [$partition findITerm ${scan_in_port}\[$inner\]]
    if {![fed_by_port $partition_in ${scan_in_port}\[$chain\]]} {
        fail "[$partition getName]/${scan_in_port}\[$inner\] is not fed by ${scan_in_port}\[$chain\]"
    }
    set partition_out [$partition findITerm ${scan_out_port}\[$inner\]]
    set box [$partition_out getBBox]

    set members [lrange $clk_flops [expr {int(round($chain * $share))}] [expr {int(round(($chain + 1) * $share)) - 1}]]
    set order [clear_end [serpentine $members [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]]
    set from [output_net $partition_out [$partition getName]_scan_out_$inner]
    drive_port ${scan_out_port}\[$chain\] [stitch_from $from $order]

    set inside [expr {[dict exists $partition_lengths $inner] ? [dict get $partition_lengths $inner] : 0}]
    lappend lengths [expr {[llength $order] + $inside}]
    puts "scan: chain $chain runs through [$partition getName] chain $inner ($inside flops), then [llength $order] spine flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan: clk chains of %d to %d flops" $shortest $longest]
if {$longest > (1 + $scan_balance) * $shortest} { fail "clk chains differ by more than [expr {100 * $scan_balance}]%" }

# apb_pclk chain
set apb_order [clear_end [serpentine [dict get $flops apb_pclk] [port_x ${scan_in_port}\[$scan_apb_chain\]]]]
drive_port ${scan_out_port}\[$scan_apb_chain\] [stitch $scan_apb_chain $apb_order]
puts "scan: chain $scan_apb_chain has [llength $apb_order] flops, from [[lindex $apb_order 0] getName] to [[lindex $apb_order end] getName]"

foreach clock [dict keys $flops] {
    if {$clock ni $scan_clocks} { fail "scan flops on clock $clock" }
}

global_connect
read_constraints $flow_mode
check_endpoints
check_supplies
report_figures 4_scan_stitch
save_stage 4_scan_stitch 1
