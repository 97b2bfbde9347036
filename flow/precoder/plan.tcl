set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set row_height [expr {[$found getHeight] / double($dbu)}]
        set site_width [expr {[$found getWidth] / double($dbu)}]
    }
}

proc microns {value} { expr {$value / double($::dbu)} }
proc snap {value step {round floor}} {
    set bias [expr {$round eq "ceil" ? -1e-9 : 1e-9}]
    expr {$step * [tcl::mathfunc::$round [expr {$value / $step + $bias}]]}
}
proc options {pairs} { concat {*}[lmap {key value} $pairs { list -$key $value }] }

# partitions
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} { dict set partitions [$inst getName] $inst }
}
if {[dict size $partitions] != 8} { fail "expected eight partitions, found [dict size $partitions]" }
set master [[dict get $partitions u_partition_0] getMaster]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]

# outline
# columns repeat on a grid that keeps the partitions on the sites and the M5 tracks, so the channel comes out just under its bound
set column_pitch [snap [expr {$partition_width + $channel_max}] $column_grid]
set channel [expr {$column_pitch - $partition_width}]
set core_width [snap [expr {3 * $column_pitch + $partition_width}] $site_width ceil]
set south_y $edge_margin
set spine_bottom [snap [expr {$south_y + $partition_height + $spine_gap}] $row_height ceil]
set spine_top [expr {$spine_bottom + $spine_rows * $row_height}]
set north_y [snap [expr {$spine_top + $spine_gap}] $row_grid ceil]
set core_height [expr {$north_y + $partition_height - $edge_margin}]
set die_width [expr {$core_width + 2 * $edge_margin}]
set die_height [expr {$core_height + 2 * $edge_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge_margin $edge_margin [expr {$edge_margin + $core_width}] [expr {$edge_margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, channels %.3f um, spine %.3f um from y %.3f" \
    $die_width $die_height $channel [expr {$spine_top - $spine_bottom}] $spine_bottom]

# partition p sits in column p/2, south for even p and north for odd p; the north row is mirrored
# so that every pin edge faces the spine in the same west-to-east order
dict for {name inst} $partitions {
    set index [string range $name [string length u_partition_] end]
    set x [expr {$edge_margin + ($index / 2) * $column_pitch}]
    if {$index % 2} {
        place_macro -macro_name $name -location [list $x $north_y] -orientation MX -exact
    } else {
        place_macro -macro_name $name -location [list $x $south_y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
}

# rows
# only the spine holds cells: the rows beside and under the partitions go, and with them the narrow rows of the channels
foreach row [$block getRows] {
    set y [microns [lindex [$row getOrigin] 1]]
    if {$y < $spine_bottom - 1e-6 || $y >= $spine_top - 1e-6} { odb::dbRow_destroy $row }
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# bump map
# committed beside the flow for the chip's integration, so it must have been made for this outline
set bump_map flow/precoder/bumps.csv
set map [open $bump_map]
set rails {}
while {[gets $map line] >= 0} {
    if {[string match #* $line] || [string match kind,* $line]} continue
    lassign [split $line ,] kind name net layer x y width pitch
    if {$kind eq "rail"} { dict set rails $net [list layer $layer x $x width $width pitch $pitch] }
    if {$kind eq "die" && (abs($x - $die_width) > 0.001 || abs($y - $die_height) > 0.001)} {
        fail [format "%s was made for a die of %s x %s um, not %.3f x %.3f um: run make bumps" $bump_map $x $y $die_width $die_height]
    }
}
close $map
set rail_layer [dict get $rails $power_net layer]
set rail_first [dict get $rails $power_net x]
set rail_gap [expr {[dict get $rails $ground_net x] - $rail_first}]
if {$rail_gap <= [dict get $rails $power_net width] || $rail_gap >= [dict get $rails $power_net pitch] - [dict get $rails $power_net width]} {
    fail "$bump_map: the $ground_net rails do not lie between the $power_net rails"
}
set strap_top [list width [dict get $rails $power_net width] pitch [dict get $rails $power_net pitch] \
    spacing [format %.3f [expr {$rail_gap - [dict get $rails $power_net width]}]] \
    offset [format %.3f [expr {$rail_first - $edge_margin}]]]

# power grid
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# the spine repeats the partition's pattern up to M6; M7 to M9 form the mesh over the whole block
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[options $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[options $strap_m6]
add_pdn_stripe -grid core -layer M7 {*}[options $strap_m7]
add_pdn_stripe -grid core -layer M8 {*}[options $strap_m8]
add_pdn_stripe -grid core -layer $rail_layer {*}[options $strap_top] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# the partitions' M6 straps are met by the M7 straps that pass over them; the halo keeps the
# spine's M6 straps clear of the partitions' M6 pins at their edges
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master -halo $partition_grid_halo
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
pdngen

# pins
set north_left [expr {$edge_margin + $column_pitch + $partition_width + 0.5}]
set north_right [expr {$edge_margin + 2 * $column_pitch - 0.5}]
foreach {edge patterns from to} [list \
        left $pins_west $spine_bottom $spine_top \
        right $pins_east $spine_bottom $spine_top \
        top $pins_north $north_left $north_right] {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $from]-[format %.3f $to]
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance $pin_min_distance
