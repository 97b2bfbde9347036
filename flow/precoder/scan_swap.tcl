source flow/common/procs.tcl
flow_setup
load_stage 1_floorplan
read_constraints $flow_mode

# scan flops
# only flops on the clocks of the chains are swapped: the tap_tck domain keeps its plain flops, and the
# reset synchronizers and the TAP have asynchronous resets, which no scan flop of the kit offers
set block [ord::get_db_block]
set db [ord::get_db]
set port [$block findBTerm $scan_enable_port]
if {$port eq "NULL"} { fail "no port $scan_enable_port" }
set enable [$port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $scan_enable_port]
    $port connect $enable
}

# clocks are looked up before any swap, since each netlist edit sends the timer back to its start
set chosen {}
set kept {}
foreach inst [$block getInsts] {
    set from [[$inst getMaster] getName]
    if {![string match DFF* $from]} continue
    set name [$inst getName]
    set clocks [lmap clock [get_property [get_pins [string map {[ \\[ ] \\]} $name]/CLK] clocks] { get_name $clock }]
    if {[dict exists $scan_swaps $from] && [llength $clocks] == 1 && [lindex $clocks 0] in $scan_clocks} {
        lappend chosen $inst
    } else {
        dict lappend kept "$from [join $clocks ,]" $name
    }
}

set swapped 0
foreach inst $chosen {
    set name [$inst getName]
    set master [$db findMaster [dict get $scan_swaps [[$inst getMaster] getName]]]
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
puts "scan: $swapped flops swapped"
dict for {kind names} $kept {
    puts "scan: [llength $names] flops kept as $kind, such as [lrange $names 0 2]"
}
gate_test_enables

global_connect
check_supplies
report_figures 2_scan_swap
save_stage 2_scan_swap
