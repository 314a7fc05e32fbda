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
        # The model's constraints leave out the input drivers, which would
        # otherwise be counted into every arc from an input.
        read_sdc $::env(HANDOFF_SDC)
        set_propagated_clock [all_clocks]
        read_spef $build_dir/7_final.$corner.spef
        report_setup "model $corner"
        report_hold "model $corner"
        write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
            $handoff_dir/${design_name}_$corner.lib
    }
    default {
        error "unknown hand-off view $kind"
    }
}
