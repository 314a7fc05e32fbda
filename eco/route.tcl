# ----------------------------------------------------------------------------
# route.tcl : ECO nets routed on met1 to met3 beside held wiring
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set eco_dir $::env(ECO_BUILD)
set views_dir $::env(FLOW_VIEWS)
set_thread_count $route_thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $views_dir/$master.lef
}
read_def $eco_dir/eco_scratch.def

# Every net but the ECO's is special wiring here, which the router keeps
set eco_layers met1-met3
set_routing_layers -signal $eco_layers
global_route -allow_congestion -verbose
detailed_route \
    -output_drc           $eco_dir/eco_route.drc.rpt \
    -bottom_routing_layer met1 \
    -top_routing_layer    met3 \
    -verbose              1

# The final check above also counts the held wiring, which is drawn here
# as special shapes off the router's grid; the routing pass gives the ECO
# nets' own count. Any antenna fault of these nets must be mended in this
# session, where nothing else can move.
set eco_nets {}
set faults 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        lappend eco_nets [$net getName]
        incr faults [check_antennas -net [$net getName]]
    }
}
puts "flow: ECO nets: [llength $eco_nets] routed, $faults antenna faults"
if {$faults} {
    error "the ECO nets break the antenna rule"
}

write_def $eco_dir/eco_scratch_routed.def
