# ----------------------------------------------------------------------------
# place.tcl : timing-driven placement, design repair, legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set_thread_count $thread_count
open_stage 2_scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own at its pin, so that the
# block presents one known cell at each edge. The clock root's cells are
# fixed and untouchable, which would keep their ports unbuffered; they are
# released for this step alone.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer_master
foreach inst $held {
    $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Layer adjustments are left for routing: read here, they make the placer
# swell cells and pack the rest too tightly.
set_placement_padding -masters $padding_masters -left 1 -right 1
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_setup "global placement"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_tie_fanout -separation 5 $tie_master/LO
repair_tie_fanout -separation 5 $tie_master/HI
repair_design
estimate_parasitics -placement
report_setup "design repair"

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# No detailed improvement pass: it shortens the total wire by moving the
# broadcast trees, at the cost of the critical paths.
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
report_setup "placement"
report_tns
report_wns
report_utilization "placement"

save_stage 3_place

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $build_dir/3_place.congestion.rpt
stage_log "congestion estimate in $build_dir/3_place.congestion.rpt"
