# ----------------------------------------------------------------------------
# pnr_hooks.tcl : laypnr's own options and steps in the layout flow
# ----------------------------------------------------------------------------

# Timing and limits are repaired once more on extracted wires after
# detailed routing, where the estimates of global routing fall short.
proc hook_route_routed {} {
    set_extraction_rules_file $::extract_rules
    repair_routed_timing \
        -setup_margin 0.0 \
        -hold_margin  0.05 \
        -extract_args [list -ext_model_file $::extract_rules]
}
