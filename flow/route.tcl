# ----------------------------------------------------------------------------
# route.tcl : global route, repair, antennas, detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set_thread_count $route_thread_count
open_stage 4_cts 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Fewer tracks offered on the lower layers spread the wires before detailed
# routing, which then converges far sooner.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build_dir/5_route.congestion.rpt
estimate_parasitics -global_routing
report_setup "global route"

# The tree is judged on global-route parasitics, which follow the clock
# nets' real layers and jogs. The placement estimate came out 0.11 to 0.39 ns
# early against extraction.
set latest 0.0
foreach pin [all_registers -clock_pins -rise_clock [all_clocks]] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $latest} {
        set latest $arrival
    }
}
stage_log [format "clock tree at global route: latest register clock pin %.3f ns, %s the trial bar of %.2f ns" \
    $latest [expr {$latest <= $tree_trial_bar ? "within" : "over"}] $tree_trial_bar]
report_hold "global route"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

set_placement_padding -masters $padding_masters -left 1 -right 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_route.congestion.rpt
estimate_parasitics -global_routing
report_setup "global route repair"
report_hold "global route repair"

repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc           $build_dir/5_route.drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -verbose              1
run_hook route_routed
check_antennas -report_file $build_dir/5_route.antenna.rpt

save_stage 5_route
