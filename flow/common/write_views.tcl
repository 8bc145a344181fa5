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
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(FLOW_VIEW) $::env(FLOW_OUT)
