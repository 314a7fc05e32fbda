# ----------------------------------------------------------------------------
# pnr_hooks.tcl : laypnr's own options and steps in the layout flow
# ----------------------------------------------------------------------------

# Timing and limits are repaired once more on extracted wires after
# detailed routing, where the estimates of global routing fall short. The
# extraction takes the slow corner's rules, as sign-off does.
proc hook_route_routed {} {
    set rules $::rc_rules_dir/[dict get $::corner_rc_rules slow]
    set_extraction_rules_file $rules
    repair_routed_timing \
        -setup_margin 0.0 \
        -hold_margin  0.05 \
        -extract_args [list -ext_model_file $rules]
}

# Hand-off models are timed as sign-off times the flat layout, with the
# inputs of a gate switching one at a time. Joint switching added 84 ps of
# hold to the m_axi_bvalid arc at the slow corner.
proc hook_handoff_model {} {
    set_joint_inputs 0
}
