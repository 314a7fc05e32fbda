# ----------------------------------------------------------------------------
# route.tcl : ECO nets routed on met1 to met3 beside held wiring
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] markers.tcl]

set eco_dir $::env(ECO_BUILD)
set views_dir $::env(FLOW_VIEWS)
set_thread_count $route_thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $views_dir/$master.lef
}
read_def $eco_dir/eco_scratch.def
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

# Every net but the ECO's is special wiring here, which the router keeps.
# A clock net must never be among the others, since its wires on met1 to
# met3 are held only by this session.
set eco_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set clocked [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {$clocked} {
        error "clock net [$net getName] is among the nets to route"
    }
    lappend eco_nets $net
}
puts "flow: ECO nets: [llength $eco_nets] to route"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

proc eco_route {report} {
    set_routing_layers -signal met1-met3
    global_route -allow_congestion -verbose
    detailed_route \
        -output_drc           $report \
        -bottom_routing_layer met1 \
        -top_routing_layer    met3 \
        -verbose              1
}

proc antenna_faults {nets} {
    set faulty {}
    foreach net $nets {
        if {[check_antennas -net [$net getName]] > 0} {
            lappend faulty $net
        }
    }
    return $faulty
}

eco_route $eco_dir/eco_route.drc.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# A fault is mended with a diode in free sites beside the sink, once. The
# fillers within reach give way, every other cell stays locked, and the
# nets are routed again. A fault left after that stops the step.
set diode_master sky130_fd_sc_hd__diode_2
set faulty [antenna_faults $eco_nets]
set diodes {}
set fillers_removed {}
if {[llength $faulty]} {
    puts "flow: [llength $faulty] ECO nets break the antenna rule, diodes follow"
    set reach [um 20]
    set boxes {}
    foreach net $faulty {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend boxes [[$iterm getInst] getBBox]
            }
        }
    }
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
        if {[[$inst getMaster] isFiller]} {
            lassign [$inst getLocation] x y
            foreach box $boxes {
                if {$x > [$box xMin] - $reach && $x < [$box xMax] + $reach
                        && $y > [$box yMin] - $reach && $y < [$box yMax] + $reach} {
                    lappend fillers_removed [$inst getName]
                    odb::dbInst_destroy $inst
                    break
                }
            }
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    set_routing_layers -signal met1-met3
    repair_antennas $diode_master -iterations 1
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            if {[[$inst getMaster] getName] ne $diode_master} {
                error "antenna repair added [$inst getName] of [[$inst getMaster] getName]"
            }
            lappend diodes $inst
        }
    }
    if {[llength $diodes] > [llength $faulty]} {
        error "antenna repair placed [llength $diodes] diodes on [llength $faulty] nets"
    }
    detailed_placement
    check_placement
    eco_route $eco_dir/eco_route.drc.rpt
    set faulty [antenna_faults $eco_nets]
    if {[llength $faulty]} {
        error "[llength $faulty] ECO nets break the antenna rule after the repair"
    }
}
set list [open $eco_dir/eco_diodes.txt w]
foreach inst $diodes {
    puts $list [$inst getName]
}
close $list
set list [open $eco_dir/eco_diode_fillers.txt w]
puts -nonewline $list [join $fillers_removed \n]
close $list
puts "flow: ECO nets: [llength $eco_nets] routed, 0 antenna faults, [llength $diodes] diodes"

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------

# The report also holds markers between held nets alone, which come from
# their wiring drawn here as special shapes off the router's grid and are
# counted apart; the final stage's rule check of the spliced layout, which
# the flow gate reads, sees the real wiring. A marker that names an ECO net
# or an ECO cell, or names nothing, stops the step.
set eco_names [dict create]
foreach net $eco_nets {
    dict set eco_names "net:[$net getName]" 1
}
foreach inst $diodes {
    dict set eco_names "inst:[$inst getName]" 1
}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
        dict set eco_names "inst:[$inst getName]" 1
    }
}
lassign [route_markers $eco_dir/eco_route.drc.rpt $eco_names] own held_markers
puts "flow: router markers: [llength $own] on ECO nets or cells, $held_markers between held nets alone"
if {[llength $own]} {
    puts [join [lrange $own 0 19] \n]
    error "the router left [llength $own] markers on the ECO's nets or cells"
}

write_def $eco_dir/eco_scratch_routed.def
