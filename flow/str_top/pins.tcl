set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
set die_cx [expr {($die_lx + $die_ux) / 2}]
set die_cy [expr {($die_ly + $die_uy) / 2}]

# Port names of a bus in bit order, or the scalar port itself.
proc bus_bits {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} { return [list $name] }
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base bit] && $base eq $name} {
            lappend bits [list $bit [$bterm getName]]
        }
    }
    if {![llength $bits]} { utl::error FLW 10 "no port $name" }
    lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }
}

proc span {centre length} {
    format "%.3f-%.3f" [expr {$centre - $length / 2}] [expr {$centre + $length / 2}]
}

# CHANNELIZER SAMPLES
# Each carrier's samples enter level with its partition's sample pins, next to its sample pipeline.
set data_bits [bus_bits chn_data]
set valid_bits [bus_bits chn_valid]
set width [expr {[llength $data_bits] / [llength $valid_bits]}]
foreach inst [$block getInsts] {
    if {![regexp {u_carrier(\d+)$} [$inst getName] -> carrier]} continue
    set low Inf
    set high -Inf
    foreach iterm [$inst getITerms] {
        if {![string match smp_* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set low [expr {min($low, double([$box yMin]) / $dbu)}]
        set high [expr {max($high, double([$box yMax]) / $dbu)}]
    }
    set names [concat [lindex $valid_bits $carrier] \
        [lrange $data_bits [expr {$carrier * $width}] [expr {($carrier + 1) * $width - 1}]]]
    set length [expr {max($high - $low, [llength $names] * 0.4) + 4}]
    set_io_pin_constraint -pin_names $names -region left:[span [expr {($low + $high) / 2}] $length] -group -order
}

# DECODER LINK
set names [concat [bus_bits dec_ready] [bus_bits dec_credit] [bus_bits dec_valid] [bus_bits dec_carrier] \
    [bus_bits dec_data]]
set_io_pin_constraint -pin_names $names -region right:[span $die_cy [expr {[llength $names] * 0.6}]] -group -order

# CLOCK
place_pin -pin_name clk -layer M5 -location [list $die_cx $die_ly] -force_to_die_boundary

# TEST AND CORE RESET
# The partitions' chains come down the west strip, so their ports take the west half of the south edge.
set register_chain 71
set top_chain 64
set scan_in_bits [bus_bits scan_in]
set scan_out_bits [bus_bits scan_out]
set names {}
for {set chain 0} {$chain < $top_chain} {incr chain} {
    lappend names [lindex $scan_in_bits $chain] [lindex $scan_out_bits $chain]
}
lappend names scan_en test_mode rst_n
set_io_pin_constraint -pin_names $names -region bottom:[format "%.3f-%.3f" [expr {$die_lx + 4}] [expr {$die_cx - 4}]] \
    -group -order

# REGISTER PORT AND TOP CHAINS
# The register port sits at the south end of the east strip, and the top's own chains end below the
# east strip too.
set names [list reg_clk reg_rst_n]
foreach bus {reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata} { lappend names {*}[bus_bits $bus] }
for {set chain $top_chain} {$chain <= $register_chain} {incr chain} {
    lappend names [lindex $scan_in_bits $chain] [lindex $scan_out_bits $chain]
}
set_io_pin_constraint -pin_names $names -region bottom:[format "%.3f-%.3f" [expr {$die_cx + 4}] [expr {$die_ux - 4}]] \
    -group -order
