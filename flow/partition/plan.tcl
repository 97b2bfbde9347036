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

# netlist area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 4} { fail "expected four SRAMs, found [llength $macros]" }

# core outline
# taps grow with the core, so a trial outline measures their share before the real one is made
proc core_for_area {core_area} {
    set side [expr {sqrt($core_area / $::aspect_ratio)}]
    list [snap [expr {$side * $::aspect_ratio}] $::site_width ceil] [snap $side [expr {2 * $::row_height}] ceil]
}

proc make_core {width height} {
    set llx $::core_margin
    set lly $::core_margin
    initialize_floorplan -site $::site \
        -die_area [list 0 0 [expr {$width + 2 * $llx}] [expr {$height + 2 * $lly}]] \
        -core_area [list $llx $lly [expr {$llx + $width}] [expr {$lly + $height}]]
    source $::kit/openRoad/make_tracks.tcl
}

# sram placement
# the two channel RAMs stand on the west edge, where the deal enters, and the scratch and
# weight RAMs on the east edge, next to the merge; all sit flush with the south corners, away
# from the pins, so that no short row is left outside them
proc place_srams {} {
    set core [$::block getCoreArea]
    foreach inst $::macros { $inst setPlacementStatus NONE }
    set west {}
    set east {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::macros] {
        if {[string match $::west_sram_pattern [$inst getName]]} { lappend west $inst } else { lappend east $inst }
    }
    if {[llength $west] != 2} {
        set all [concat $west $east]
        set west [lrange $all 0 1]
        set east [lrange $all 2 3]
    }
    set y [snap [microns [$core yMin]] $::macro_grid ceil]
    foreach west_inst $west east_inst $east {
        set width [microns [[$east_inst getMaster] getWidth]]
        set height [microns [[$east_inst getMaster] getHeight]]
        # pins are on the west edge in R0: mirror the west column so that they face east
        place_macro -macro_name [$west_inst getName] -orientation MY -exact \
            -location [list [microns [$core xMin]] $y]
        place_macro -macro_name [$east_inst getName] -orientation R0 -exact \
            -location [list [snap [expr {[microns [$core xMax]] - $width}] $::site_width] $y]
        set y [snap [expr {$y + $height}] $::macro_grid ceil]
    }
}

proc insert_taps {} {
    tapcell -distance $::tap_distance -tapcell_master $::tap_master -endcap_master $::tap_master \
        -halo_width_x $::macro_halo -halo_width_y $::macro_halo
}

set fixed_area [expr {$cell_area + $macro_area}]
if {[llength $core_size]} {
    make_core {*}$core_size
    place_srams
    insert_taps
} else {
    make_core {*}[core_for_area [expr {$fixed_area / $utilization}]]
    place_srams
    insert_taps

    # trial taps out, real outline in
    set tap_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_master} {
            set tap_area [expr {$tap_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
            odb::dbInst_destroy $inst
        }
    }
    set core [$block getCoreArea]
    set tap_share [expr {$tap_area / ([microns [$core dx]] * [microns [$core dy]])}]
    make_core {*}[core_for_area [expr {$fixed_area / ($utilization - $tap_share)}]]
    place_srams
    insert_taps
}

# the frozen outline must still hold the netlist near the target
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set tap_area [expr {$tap_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set tap_share [expr {$tap_area / $core_area}]
set filled [expr {($fixed_area + $tap_area) / $core_area}]
if {abs($filled - $utilization) > $utilization_tolerance} {
    fail [format "the core of %.3f x %.3f um is %.1f%% full, not within %.0f points of %.0f%%" \
        [microns [$core dx]] [microns [$core dy]] [expr {100 * $filled}] [expr {100 * $utilization_tolerance}] [expr {100 * $utilization}]]
}
puts [format "floorplan: cells %.1f um2, srams %.1f um2, taps %.2f%% of the core" $cell_area $macro_area [expr {100 * $tap_share}]]

# pins
set die_width [microns [[$block getDieArea] dx]]
set middle [expr {$die_width / 2}]
array unset names
foreach {group patterns} $pin_groups {
    set names($group) {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names($group) [get_full_name $port] }
    }
}
lassign [dict keys $pin_groups] outer_west inner_west centre inner_east outer_east
set centre_span [expr {[llength $names($centre)] * $pin_pitch}]
set west_span [expr {1.5 * [llength $names($inner_west)] * $pin_pitch}]
set east_span [expr {1.5 * [llength $names($inner_east)] * $pin_pitch}]
set edges [list \
    $outer_west $pin_edge_margin [expr {$middle - $centre_span - $west_span}] \
    $inner_west [expr {$middle - $centre_span - $west_span}] [expr {$middle - $centre_span}] \
    $centre [expr {$middle - $centre_span}] [expr {$middle + $centre_span}] \
    $inner_east [expr {$middle + $centre_span}] [expr {$middle + $centre_span + $east_span}] \
    $outer_east [expr {$middle + $centre_span + $east_span}] [expr {$die_width - $pin_edge_margin}]]
foreach {group from to} $edges {
    set_io_pin_constraint -pin_names $names($group) -region $pin_edge:[format %.3f $from]-[format %.3f $to]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# power grid
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[options $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[options $strap_m6]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the core's M5 straps run over the SRAMs and take their M4 supply rails
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
