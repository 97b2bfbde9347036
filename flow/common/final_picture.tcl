source flow/$::env(LEVEL)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build/final.def

# the whole partition, its clock nets alone, and a window at the centre where single wires show,
# all without supplies and fill, which hide the routing
set plain {}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} { lappend plain -display_option [list $control false] }
save_image -width 1000 {*}$plain $build/reports/final.png
set clock_only $plain
foreach control {Nets/Signal Nets/Reset Nets/Scan} { lappend clock_only -display_option [list $control false] }
save_image -width 1000 {*}$clock_only $build/reports/final_clock.png

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set x [expr {[$core xCenter] / double($dbu)}]
set y [expr {[$core yCenter] / double($dbu)}]
save_image -width 1000 {*}$plain -area [list [expr {$x - 6}] [expr {$y - 4}] [expr {$x + 6}] [expr {$y + 4}]] $build/reports/final_detail.png
