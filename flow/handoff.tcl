# ----------------------------------------------------------------------------
# handoff.tcl : abstract, timing models and constraints of the block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set kind        $::env(HANDOFF_KIND)
set corner      $::env(HANDOFF_CORNER)

# One corner a session: with several loaded, a model takes the slow
# corner's clock-to-output at every corner.
set_thread_count $thread_count
read_views
read_liberty $cell_lib_dir/[dict get $view_corners $corner]
foreach master $sram_masters {
    read_liberty $views_dir/${master}_TT_1p8V_25C.lib
}
read_db $build_dir/7_final.odb
set ::clock_tree_built 1

switch $kind {
    abstract {
        write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
    }
    constraints {
        set mode $::env(HANDOFF_MODE)
        read_sdc $::env(HANDOFF_SDC)
        set_propagated_clock [all_clocks]
        write_sdc $handoff_dir/$design_name.$mode.sdc
    }
    model {
        set mode $::env(HANDOFF_MODE)
        set spef $build_dir/7_final.$corner.spef
        if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
            set spef $::env(HANDOFF_SPEF)
        }

        # The parasitics go in ahead of the constraints, so that the port
        # budgets' reference register is chosen on extracted clock arrivals.
        read_spef $spef
        read_sdc $::env(HANDOFF_SDC)
        set_propagated_clock [all_clocks]

        # Models are timed as sign-off times the flat layout. Settings that
        # only the place-and-route tool has for that stand in the hook.
        run_hook handoff_model
        report_setup "model $mode $corner"
        report_hold "model $mode $corner"

        set name ${design_name}_${mode}_$corner
        write_timing_model -library_name $name -cell_name $design_name $handoff_dir/$name.lib
        stage_log "model $mode $corner: $name.lib from [file tail $spef]"
    }
    default {
        error "unknown hand-off view $kind"
    }
}
