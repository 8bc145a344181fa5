read_db $::env(FLOW_ODB)

# PORTS LEFT OUT
# The scan outputs exist only in the netlist's test logic, so the check compares the design without them.
set block [ord::get_db_block]
foreach port $::env(FLOW_REMOVE_PORTS) {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $port || [string first "$port\[" $name] == 0} {
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
        }
    }
}

# PHYSICAL CELLS LEFT OUT
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(FLOW_NETLIST)
