# SCAN FLOP SWAP
# Every flop with a scan twin is replaced by it, keeping its name and connections, with the twin's scan
# enable on the scan enable port. Flops without a twin (those with an asynchronous reset, in the reset
# synchronizers) stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]
proc twin_name {name} {
    foreach {plain scan} $::env(FLOW_SCAN_TWIN) {
        if {[string match ${plain}* $name]} { return $scan[string range $name [string length $plain] end] }
    }
    return ""
}
set scan_enable [[$block findBTerm $::env(FLOW_SCAN_ENABLE)] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $::env(FLOW_SCAN_PLAIN_FLOPS) [$master getName]]} continue
    set twin [$db findMaster [twin_name [$master getName]]]
    if {$twin eq "NULL"} {
        lappend kept "[$inst getName] ([$master getName])"
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm $::env(FLOW_SCAN_ENABLE_PIN)] connect $scan_enable
    incr swapped
}

puts "Scan swap: $swapped flops replaced by their scan twins, [llength $kept] kept"
foreach name $kept { puts "  kept $name" }
