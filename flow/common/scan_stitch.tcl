source flow/common/procs.tcl
flow_setup
load_stage 3_global_place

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

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# a buffer in the core's top row, under the port's pin
proc port_buffer {name} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::port_buffer] [string map {[ _ ] {}} $name]_buffer]
    set pin [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
    set core [$::block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [[$buffer getMaster] getWidth]))}] \
        [expr {[$core yMax] - [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# chains by location
# flops are split by x into equal chains, and each chain walks its vertical strips from the
# pin edge down and back up in turn
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
set flops [lsort -real -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($scan_chains)))}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set west [lindex $members 0 1]
    set strips {}
    foreach flop $members {
        dict lappend strips [expr {int(([lindex $flop 1] - $west) / $scan_strip)}] $flop
    }
    set order {}
    foreach strip [lsort -integer [dict keys $strips]] {
        set direction [expr {$strip % 2 ? "-increasing" : "-decreasing"}]
        lappend order {*}[lmap flop [lsort -real $direction -index 2 [dict get $strips $strip]] { lindex $flop 0 }]
    }

    # a chain must not end on a synchronizer's first stage, which the crossing check rejects:
    # trade it for the nearest earlier flop that is not one
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set name [[lindex $order $index] getName]
        if {![llength [lmap pattern $scan_no_chain_end { if {[string match $pattern $name]} { set pattern } else continue }]]} break
    }
    if {$index < 0} { fail "chain $chain holds synchronizer stages only" }
    set end [lindex $order $last]
    set order [lreplace $order $last $last [lindex $order $index]]
    set order [lreplace $order $index $index $end]
    lappend chains $order
}

# stitch
set chain 0
foreach order $chains {
    set buffer [port_buffer ${scan_in_port}\[$chain\]]
    [$buffer findITerm A] connect [port_net ${scan_in_port}\[$chain\]]
    set previous [output_net $buffer Y]
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [output_net $inst QN]
    }

    # the port's tie cell gives way to a buffer from the chain's last flop
    set out [port_net ${scan_out_port}\[$chain\]]
    foreach iterm [$out getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            if {[llength [lmap term [$driver getITerms] { if {[$term getNet] ne "NULL" && [$term getSigType] eq "SIGNAL"} { set term } else continue }]] == 0} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set buffer [port_buffer ${scan_out_port}\[$chain\]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out
    puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    incr chain
}

global_connect
read_constraints $flow_mode
check_endpoints
check_supplies
report_figures 4_scan_stitch
save_stage 4_scan_stitch 1
