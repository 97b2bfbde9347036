source flow/$::env(LEVEL)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build/$::env(STAGE).def

# the whole block with the placement density over the spine, then the west end of the spine at a scale
# where single cells show; pictures stay under 1000 pixels wide
set plain {}
foreach control {Nets/Power Nets/Ground} { lappend plain -display_option [list $control false] }
save_image -width 1000 {*}$plain -display_option {{Heat Maps/Placement Density} true} $build/reports/$::env(STAGE).png

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [lsort -integer [lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]
set bottom [expr {[lindex $rows 0] / double($dbu) - 2}]
set top [expr {[lindex $rows end] / double($dbu) + 3}]
save_image -width 1000 {*}$plain -area [list 0 $bottom [expr {3 * ($top - $bottom)}] $top] $build/reports/$::env(STAGE)_spine.png
