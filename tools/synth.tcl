# gatesyn script for either level; make passes the level's design through the environment

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

# libraries, macros last
set_thread_count [setting SYNTH_THREADS 4]
read_liberty {*}[setting SYNTH_LIBS]
if {[setting SYNTH_MACRO_LIBS] ne ""} {
    read_liberty {*}[setting SYNTH_MACRO_LIBS]
}
set_dont_use [setting SYNTH_DONT_USE]
# paths between registers are built this share longer than the constraints say, for what placement loses
if {[setting SYNTH_MARGIN] ne ""} {
    set_layout_estimate -figures [list derate [setting SYNTH_MARGIN]]
}
if {[setting SYNTH_LEF] ne ""} {
    read_lef {*}[setting SYNTH_LEF]
}

# registers stay one to one with the RTL for the scan swap and the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[setting SYNTH_KEEP_MODULES] ne ""} {
    set_keep_hierarchy {*}[setting SYNTH_KEEP_MODULES]
}

if {[setting SYNTH_RESETS] ne ""} {
    set_reset_inputs [setting SYNTH_RESETS]
}

# design
set rtl_options [list -top $top]
foreach module [setting SYNTH_BLACKBOXES] {
    lappend rtl_options -blackbox $module
}
foreach parameter [setting SYNTH_PARAMETERS] {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}[setting SYNTH_RTL]
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# registers that hold their value behind a load enable get a clock gate of the library in place of the
# enable's multiplexer; the layout's scan swap puts each such gate's test enable on test_mode
if {[setting SYNTH_CLOCK_GATE] ne ""} {
    set_clock_gating -cells [setting SYNTH_CLOCK_GATE]
}

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
# the equivalence check reads the gated registers' hints beside the stages
write_hints $out/hints
write_netlist $out/$top.v
