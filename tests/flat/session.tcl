source [file join [file dirname [info script]] report.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set instances $::env(FLAT_INSTANCES)
puts "$check of $::env(FLAT_TOP) in $mode at the $corner corner"

# INPUTS
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_SDC} {
    if {![file isfile $::env($name)]} { stop "no file $::env($name) ($name)" }
}
if {[llength $::env(FLAT_LIBS)] == 0} { stop "no Liberty files for the $corner corner" }
foreach library $::env(FLAT_LIBS) {
    if {![file isfile $library]} { stop "no Liberty file $library" }
}

# The layout flow reads the functional SDC with the test controls free. Here they must be held as the
# mode says.
if {[info exists ::env(FLOW_TEST_PORTS)]} { stop "FLOW_TEST_PORTS is set, so the SDC leaves the test controls free" }

# DESIGN
foreach library $::env(FLAT_LIBS) { read_liberty $library }
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

foreach instance $instances {
    set cell [get_cells $instance]
    if {[llength $cell] != 1} { stop "no instance $instance" }
    held [expr {[get_property $cell ref_name] eq $::env(FLAT_PARTITION) && [get_property $cell is_hierarchical]}] \
        "$instance is [get_property $cell ref_name], linked to the partition's netlist"
}

# A cell that no Liberty file holds becomes an empty box. Only physical cells, which connect to nothing,
# may be one; a box with nets means a missing netlist or library.
set boxes 0
set leaves 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    if {[get_property $cell liberty_cell] ne ""} continue
    if {[llength [get_nets -quiet -of_objects $cell]] > 0} {
        incr boxes
        if {$boxes <= 5} { puts "  box [get_full_name $cell] ([get_property $cell ref_name])" }
    }
}
held [expr {$boxes == 0}] "$leaves leaf cells, $boxes connected cells without a timing view"

# PARASITICS
# Each partition instance takes the partition's own extraction under its instance path.
proc read_parasitics {} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach instance $::instances { read_spef -path $instance $::env(FLAT_PARTITION_SPEF) }
}
read_parasitics

# CONSTRAINTS
# The SDC places its port budgets against the mean clock arrival, which it measures on the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# The partition's constraints are not read, so the derate that they give the partition's typical-only
# macros is given here.
foreach master $::env(FLAT_TYPICAL_ONLY) {
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells] == 0} continue
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
}

# FLAT_SRAM_LATE and FLAT_SRAM_EARLY replace that derate, on the macros' checks as well as their delays, by
# the spread of the kit's logic from its typical corner. Timing then estimates what slow and fast views of
# the macros would give.
foreach {side name} {late FLAT_SRAM_LATE early FLAT_SRAM_EARLY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} continue
    set factor $::env($name)
    if {![string is double -strict $factor] || $factor <= 0} { stop "$name is $factor, not a factor" }
    set cells [get_lib_cells -quiet [lmap master $::env(FLAT_TYPICAL_ONLY) { string cat */ $master }]]
    if {[llength $cells] == 0} { stop "$name given, but no typical-only macro is linked" }
    set_timing_derate -$side $factor -cell_delay $cells
    set_timing_derate -$side $factor -cell_check $cells
    puts "macros [lmap cell $cells { get_name $cell }] derated $side by $factor on delays and checks"
}

# The timer keeps the reduced wire models that the SDC's arrival queries built, which a later set_load
# does not reach, so the parasitics are read again on the final constraints.
read_parasitics

# Every net that has a load must carry parasitics. Drivers whose outputs go nowhere and tie cells are left
# out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    if {[[$pin liberty_port] function] in {0 1}} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0} continue
    incr bare
    if {$bare <= 5} { puts "  no parasitics on [get_full_name $net], driven by $name" }
}
held [expr {$bare == 0}] "$bare loaded nets without parasitics"
