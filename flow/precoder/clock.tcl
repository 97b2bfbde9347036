source flow/common/procs.tcl
flow_setup
load_stage_corners 5_detail_place $timing_corners
read_constraints $flow_mode

# partition columns, west to east
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    dict lappend partitions [expr {([$box xMin] + [$box xMax]) / 2}] $inst
}
set columns [lsort -integer [dict keys $partitions]]
if {[llength $columns] != 4} { fail "the partitions stand in [llength $columns] columns, not four" }

# middle of the spine's rows
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_ys [lmap row $rows { lindex [$row getOrigin] 1 }]
set spine_middle [expr {([tcl::mathfunc::min {*}$row_ys] + [tcl::mathfunc::max {*}$row_ys] + $row_height) / 2}]

# the clock pin must stand over the centre channel, down which the trunk runs
set port [$block findBTerm $trunk_clock]
set port_net [$port getNet]
set port_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
set channel_west [[[lindex [dict get $partitions [lindex $columns 1]] 0] getBBox] xMax]
set channel_east [[[lindex [dict get $partitions [lindex $columns 2]] 0] getBBox] xMin]
if {$port_x < $channel_west || $port_x > $channel_east} { fail "the $trunk_clock pin does not stand over the centre channel" }

# the clock's loads, each to the column nearest to it
set loads {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set column [lindex [lsort -integer -index 1 [lmap centre $columns { list [lsearch $columns $centre] [expr {abs($x - $centre)}] }]] 0 0]
    dict lappend loads $column $iterm
    $iterm disconnect
}

# a trunk buffer at a point given in database units, centred on it
proc trunk_buffer {name x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::trunk_buffer] $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::trunk $inst
    return $output
}

# trunk: down the centre channel to the middle of the spine, split east and west, and split again
# midway between each pair of columns, so that the four taps are reached through equal wire and cells
set trunk {}
set centre [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set split [trunk_buffer clock_root $centre $spine_middle $port_net]
set west [trunk_buffer clock_west [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] $spine_middle $split]
set east [trunk_buffer clock_east [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}] $spine_middle $split]
foreach column {0 1 2 3} {
    set tap [trunk_buffer clock_tap_$column [lindex $columns $column] $spine_middle [expr {$column < 2 ? $west : $east}]]
    foreach iterm [dict get $loads $column] { $iterm connect $tap }
    set blocks [llength [lmap iterm [dict get $loads $column] { if {[[[$iterm getInst] getMaster] isBlock]} { set iterm } else continue }]]
    puts "clock: tap $column at x [format %.3f [expr {[lindex $columns $column] / double([$block getDbUnitsPerMicron])}]] um drives $blocks partitions and [expr {[llength [dict get $loads $column]] - $blocks}] spine sinks"
}
detailed_placement
global_connect
foreach inst $trunk {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
foreach net [list $port_net $split $west $east] { $net setDoNotTouch 1 }

# the tree builder keeps the trunk that it may not touch, and balances each tap's sinks, partition
# pins by the insertion of their timing views, behind it
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew
source flow/common/clock.tcl
