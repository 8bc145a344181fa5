proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set design [setting DESIGN_NAME]
set out [setting SYNTH_OUT_DIR]
file mkdir $out

# LIBRARIES
# The first library sets the units, so the slow-corner flops come first and the macros last.
read_liberty {*}[setting SYNTH_LIB_FILES]
read_liberty {*}[setting SYNTH_MACRO_LIB_FILES]
read_lef [setting TECH_LEF] {*}[setting SC_LEF] {*}[setting ADDITIONAL_LEFS]
flow_source [setting SET_RC_TCL]

set_dont_use [setting DONT_USE_CELLS]
set_tie_cells -per_port -high [setting TIEHI_CELL_AND_PORT] -low [setting TIELO_CELL_AND_PORT]
set_thread_count [setting NUM_CORES 1]

# LAYOUT ESTIMATE
# Leakier thresholds count as larger by this share, which is what holds the fast cells to a minority.
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

# SOURCES
set rtl_options {}
foreach dir [setting VERILOG_INCLUDE_DIRS] { lappend rtl_options -include $dir }
foreach module [setting SYNTH_BLACKBOXES] { lappend rtl_options -blackbox $module }
read_rtl -top $design {*}$rtl_options {*}[setting VERILOG_FILES]

# REGISTERS AND HIERARCHY
# Registers are kept by name and never stored inverted, so that the equivalence check and the scan chains
# find every one of them. The equalizer's duplicated tap registers survive only because equal registers
# are kept too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
foreach module [setting SYNTH_KEEP_MODULES] { set_keep_hierarchy $module }
if {[setting SYNTH_RESET_INPUTS] ne ""} { set_reset_inputs [setting SYNTH_RESET_INPUTS] }

# CONSTRAINTS
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SDC_FILE]

# SYNTHESIS
synthesize -effort [setting SYNTH_EFFORT medium] -goal [setting SYNTH_GOAL balanced] -stages $out/stages

# RESULTS
write_netlist -flat $out/$design.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
report_self_check > $out/self_check.txt

# THRESHOLD SHARE
set counts [dict create]
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} { set flavour macro }
    dict incr counts $flavour
    incr total
}
set summary [open $out/threshold.txt w]
dict for {flavour count} $counts {
    puts $summary [format "%-6s %8d %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $summary [format "%-6s %8d" total $total]
close $summary

# WORST SLACK BY UNIT
# Ideal clocks and wires by fan-out, at the given period: which units hold the late paths.
set worst [dict create]
set late [dict create]
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack > 1e29} continue
    set unit [lindex [split [get_full_name $pin] .] 0]
    if {![string match u_* $unit]} { set unit (top) }
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} { dict set worst $unit $slack }
    if {$slack < 0} { dict incr late $unit }
}
set summary [open $out/units.txt w]
puts $summary [format "%-20s %12s %8s" unit "worst (ps)" late]
foreach {unit slack} [lsort -stride 2 -index 1 -real $worst] {
    set count [expr {[dict exists $late $unit] ? [dict get $late $unit] : 0}]
    puts $summary [format "%-20s %12.1f %8d" $unit $slack $count]
}
close $summary
