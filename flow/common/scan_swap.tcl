source flow/common/procs.tcl
flow_setup
load_stage 1_floorplan

# scan flops
# the kit's scan flops have no reset pins and QN only, like the plain flops they replace:
# each flop is rebuilt under its own name on the scan master, with SE on the scan enable
set block [ord::get_db_block]
set db [ord::get_db]
set port [$block findBTerm $scan_enable_port]
if {$port eq "NULL"} { fail "no port $scan_enable_port" }
set enable [$port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $scan_enable_port]
    $port connect $enable
}
set swapped 0
foreach inst [$block getInsts] {
    set from [[$inst getMaster] getName]
    if {![dict exists $scan_swaps $from]} continue
    set master [$db findMaster [dict get $scan_swaps $from]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $enable
    incr swapped
}
# a flop with an asynchronous clear keeps it, since no scan flop of the kit has one
set kept {}
set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASR* $master]} {
        lappend kept [$inst getName]
    } elseif {[string match DFF* $master]} {
        incr left
    }
}
if {$left} { fail "$left flops have no scan twin" }
puts "scan: $swapped flops swapped, [llength $kept] kept with an asynchronous clear: $kept"

gate_test_enables

global_connect
check_supplies
save_stage 2_scan_swap
