# ----------------------------------------------------------------------------
# eco.tcl : scripted changes on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set_thread_count $route_thread_count
open_stage 5_route 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# The scripts may change the chains; the final stage takes this copy
file copy -force $build_dir/scan_chains.txt $build_dir/6_eco.scan_chains.txt

# Each script in the list edits the design and repairs its own wiring
# (incremental global route, detailed route); fillers come after, in the
# final stage.
foreach script $eco_scripts {
    stage_log "ECO $script"
    source $script
}

report_setup "ECO"
report_hold "ECO"
save_stage 6_eco
