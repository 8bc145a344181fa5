# SRAM CLOCK PINS
# The SRAMs come off the clock while the tree is built. The tree builder would give them a macro tree of
# their own, clocked well before the flops that talk to them, and hold repair would pay for the gap.
set ::flow_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name $::env(FLOW_MACRO_CLOCK_PINS) {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend ::flow_sram_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "detached [llength $::flow_sram_clock_pins] SRAM clock pins"
