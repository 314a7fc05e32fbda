# ----------------------------------------------------------------------------
# eco.tcl : scripted changes on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set_thread_count $route_thread_count
open_stage 6_final 1

# Each script in the list edits the design and repairs its own wiring
# (incremental global route, detailed route, fill); none is listed yet.
foreach script $eco_scripts {
    stage_log "ECO $script"
    source $script
}

report_setup "ECO"
report_hold "ECO"
save_stage 7_eco
write_verilog $build_dir/7_eco.v
