# ----------------------------------------------------------------------------
# report.tcl : timing of a saved stage under one mode's constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage $::env(REPORT_STAGE)
set sdc_file $::env(REPORT_SDC)
set tree_built [expr {[string index $stage 0] >= 4}]
set_thread_count $thread_count
open_stage $stage $tree_built
if {$tree_built && [file exists $build_dir/$stage.slow.spef]} {
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $build_dir/$stage.$corner.spef
    }
    set parasitics "extracted by corner"
} elseif {[string index $stage 0] >= 5} {
    extract_parasitics -ext_model_file $rc_rules_dir/[dict get $corner_rc_rules slow]
    set parasitics "extracted with the slow corner's rules"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

foreach corner [dict keys $corners] {
    stage_log [format "%s %s %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns (%s)" \
        $stage [file rootname [file tail $sdc_file]] $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $parasitics]
}
report_checks -path_delay max -group_path_count 5 -corner slow -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -corner fast -digits 3
