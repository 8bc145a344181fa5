# ABSTRACT VIEWS
# One session writes the LEF, and one session each corner's Liberty: with several corners loaded, the fast
# view would take the slow clock-to-output and hide hold misses at the top.
if {$::env(FLOW_VIEW) eq "lef"} {
    read_db $::env(FLOW_ODB)
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)
    exit
}

foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_db $::env(FLOW_ODB)

# A routed partition is timed on its built tree and extracted wires, so that the view carries the tree's
# insertion delay into its arcs.
set routed [expr {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""}]
if {$routed} { set ::clock_tree_built 1 }
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(FLOW_VIEW) $::env(FLOW_OUT)
