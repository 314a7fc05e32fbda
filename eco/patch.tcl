# ----------------------------------------------------------------------------
# patch.tcl : ECO 1 gates on the routed release 1.1.1
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set eco_dir $::env(ECO_BUILD)
open_stage 7_final 1

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc register {name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string first "$name\$" [plain_name $inst]] == 0 && [$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] registers match $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[plain_name $inst]/$pin is open"
    }
    return [$iterm getNet]
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    return $nets
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[plain_name $inst] has no output"
}

# The single cell that takes every one of the given nets and one more
proc gate_of {names} {
    global block
    set found {}
    foreach iterm [[$block findNet [lindex $names 0]] getITerms] {
        set inst [$iterm getInst]
        set inputs [input_nets $inst]
        set others [lmap name $inputs {expr {$name in $names ? [continue] : $name}}]
        if {[llength $inputs] == [llength $names] + 1 && [llength $others] == 1} {
            lappend found [list $inst [lindex $others 0]]
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] cells take $names and one more net"
    }
    return [lindex $found 0]
}

# The nets from the source through any chain of buffers to this one
proc buffer_chain {net} {
    set chain [list $net]
    while {1} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match *buf_* [[$driver getMaster] getName]]} {
            return $chain
        }
        set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
        set chain [linsert $chain 0 $net]
    }
}

# Whether a net has wires or vias on met4 or above
proc above_met3 {net} {
    global db
    set top_level [[[$db getTech] findLayer met3] getRoutingLevel]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set itr [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    odb::dbWireShapeItr_begin $itr $wire
    while {[odb::dbWireShapeItr_next $itr $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top_level} {
            return 1
        }
    }
    return 0
}

set writer u_axi_writer
set candidate   [register $writer.candidate_valid]
set error_flop  [register $writer.error_pulse]
set bready_flop [register $writer.m_axi_bready]
set count_nets  {}
foreach bit {0 1 2 3} {
    lappend count_nets [[pin_net [register $writer.u_response_fifo.count\[$bit\]] Q] getName]
}
set outstanding_1 [pin_net [register $writer.outstanding\[1\]] Q]
set outstanding_2 [pin_net [register $writer.outstanding\[2\]] Q]

# The detector takes m_axi_bvalid from the port net, ahead of the input
# buffer, so that the buffer's load and the port's paths stay as they were
set bvalid_port [[$block findBTerm m_axi_bvalid] getNet]
set port_loads  [$bvalid_port getITerms]
if {[llength $port_loads] != 1} {
    error "m_axi_bvalid has [llength $port_loads] loads, one input buffer expected"
}
set bvalid_buffer [[lindex $port_loads 0] getInst]

# The response FIFO holds an entry and bready is high: (count != 0) && bready
lassign [gate_of $count_nets] occupied_gate bready_name
set occupied [output_net $occupied_gate]

# bready reaches that gate through buffers whose last copy also drives the
# port's output buffer and is wired on met4, which the ECO keeps. The
# detector takes bready at the port's end, through a buffer of its own on
# the port net, so that the register and its buffers drive what they did.
set chain [buffer_chain [$block findNet $bready_name]]
if {[lindex $chain 0] ne [pin_net $bready_flop Q]} {
    error "[plain_name $occupied_gate] takes $bready_name, which m_axi_bready does not drive"
}
set bready_port [[$block findBTerm m_axi_bready] getNet]
set bready_buffer {}
foreach iterm [$bready_port getITerms] {
    if {[$iterm isOutputSignal]} {
        set bready_buffer [$iterm getInst]
    }
}
if {$bready_buffer eq "" || [llength [$bready_port getITerms]] != 1} {
    error "m_axi_bready is not driven by an output buffer alone"
}
if {[pin_net $bready_buffer A] ne [lindex $chain end]} {
    error "[plain_name $bready_buffer] does not take the copy of m_axi_bready that feeds [plain_name $occupied_gate]"
}

# The error register's next value reaches it through a hold buffer. The OR
# takes that buffer's place in the path, since any gate in series would move
# the m_axi_bresp arcs, and the buffer's output is left open.
set error_net    [pin_net $error_flop D]
set error_driver {}
foreach iterm [$error_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set error_driver [$iterm getInst]
    }
}
if {$error_driver eq "" || ![string match *buf_* [[$error_driver getMaster] getName]]} {
    error "the D pin of [plain_name $error_flop] is not driven by a buffer"
}
stage_log "error_pulse taken from the input of [plain_name $error_driver]"

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Boxes of the metal that shuts a cell's pins in: met1 and li1 wiring and
# every via that lands on them, within reach of the gates' targets
proc pin_cover {boxes_x boxes_y reach} {
    global block
    set low_x [expr {[tcl::mathfunc::min {*}$boxes_x] - $reach}]
    set high_x [expr {[tcl::mathfunc::max {*}$boxes_x] + $reach}]
    set low_y [expr {[tcl::mathfunc::min {*}$boxes_y] - $reach}]
    set high_y [expr {[tcl::mathfunc::max {*}$boxes_y] + $reach}]
    set cover {}
    set itr [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set box [$wire getBBox]
        if {[$box xMax] < $low_x || [$box xMin] > $high_x || [$box yMax] < $low_y || [$box yMin] > $high_y} {
            continue
        }
        odb::dbWireShapeItr_begin $itr $wire
        while {[odb::dbWireShapeItr_next $itr $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set layers [list [[[$shape getVia] getBottomLayer] getName] [[[$shape getVia] getTopLayer] getName]]
                } else {
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                }
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            if {"met1" in $layers || "li1" in $layers} {
                lappend cover [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $cover
}

proc covered {cover x1 y1 x2 y2} {
    set count 0
    foreach box $cover {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
            incr count
        }
    }
    return $count
}

# A new cell replaces a run of abutting fillers in one row at least as wide
# as itself, the nearest to the given point with the fewest fillers, and the
# final stage fills what is left of the run. The
# router keeps every other wire, so each met1 or li1 shape over the run,
# which may shut a pin in, counts as 30 um more distance.
set shape_cost [um 30]
proc filler_run {master x y cover} {
    global block shape_cost
    set width  [$master getWidth]
    set height [$master getHeight]
    set reach  [um 40]
    set rows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} {
            continue
        }
        lassign [$inst getLocation] fx fy
        if {abs($fx - $x) > $reach || abs($fy - $y) > $reach} {
            continue
        }
        dict lappend rows $fy [list $fx [[$inst getMaster] getWidth] $inst]
    }
    set best {}
    set best_score {}
    dict for {fy fillers} $rows {
        set fillers [lsort -integer -index 0 $fillers]
        set count [llength $fillers]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $fillers $first 0]
            set end $start
            set run {}
            for {set next $first} {$next < $count && [llength $run] < 5} {incr next} {
                lassign [lindex $fillers $next] fx fw inst
                if {$fx != $end} {
                    break
                }
                lappend run $inst
                set end [expr {$fx + $fw}]
                if {$end - $start >= $width} {
                    set centre [expr {$start + $width / 2}]
                    set shapes [covered $cover $start $fy [expr {$start + $width}] [expr {$fy + $height}]]
                    set score [list [expr {abs($centre - $x) + abs($fy - $y) + $shapes * $shape_cost}] \
                                    [llength $run] $shapes]
                    if {$best eq "" || [score_less $score $best_score]} {
                        set best [list $start $fy $run]
                        set best_score $score
                    }
                    break
                }
            }
        }
    }
    if {$best eq ""} {
        error "no run of fillers as wide as [$master getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
    }
    stage_log [format "%s: %d wiring shapes over the chosen run of %d fillers, %.1f um from its target" \
        [$master getName] [lindex $best_score 2] [lindex $best_score 1] \
        [expr {([lindex $best_score 0] - [lindex $best_score 2] * $shape_cost) / 1000.0}]]
    return $best
}

proc score_less {score best} {
    foreach a $score b $best {
        if {$a < $b} {
            return 1
        }
        if {$a > $b} {
            return 0
        }
    }
    return 0
}

# Centre of the given cells and of the cells on the given nets
proc centre_of {objects} {
    set insts {}
    foreach object $objects {
        if {[$object getTypeName] eq "dbNet"} {
            foreach iterm [$object getITerms] {
                lappend insts [$iterm getInst]
            }
        } else {
            lappend insts $object
        }
    }
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
         [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

set start_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend start_cells [$inst getName]
    }
}

set target_x {}
set target_y {}
foreach flop [list $candidate $error_flop $bready_buffer $bvalid_buffer] {
    lassign [$flop getLocation] x y
    lappend target_x $x
    lappend target_y $y
}
set cover [pin_cover $target_x $target_y [um 160]]
stage_log "[llength $cover] met1 and li1 shapes near the ECO's cells"

set changed_nets {}
set removed_fillers {}
set report [open $eco_dir/eco_gates.txt w]

# $name of master $master_name, its inputs {pin net} and its output net,
# placed beside the cells on the nets of its critical side
proc add_gate {name master_name inputs output critical} {
    global block db changed_nets removed_fillers report cover
    set master [$db findMaster $master_name]
    set nets [list $output]
    foreach {pin net} $inputs {
        lappend nets $net
    }
    lassign [centre_of $critical] x y
    lassign [filler_run $master $x $y $cover] site_x site_y fillers
    set orient [[lindex $fillers 0] getOrient]
    foreach filler $fillers {
        lappend removed_fillers [$filler getName]
        odb::dbInst_destroy $filler
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm [[output_net_mterm $master] getName]] connect $output
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus LOCKED
    foreach net $nets {
        dict set changed_nets [$net getName] $net
    }
    puts $report [format "%-16s %-28s %10.3f %10.3f %-3s in place of %s" $name $master_name \
        [expr {$site_x / 1000.0}] [expr {$site_y / 1000.0}] $orient [llength $fillers]]
    stage_log [format "%s (%s) at %.3f %.3f um" $name $master_name [expr {$site_x / 1000.0}] [expr {$site_y / 1000.0}]]
    return $inst
}

proc output_net_mterm {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            return $mterm
        }
    }
    error "[$master getName] has no output"
}

# The cell's input pin moves to a new net that the gate will drive
proc split_pin {inst pin_name} {
    global block changed_nets
    set pin [$inst findITerm $pin_name]
    set old [$pin getNet]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set name [string map {. _ \[ _ \] _ $ _} [plain_name $inst]]_[string tolower $pin_name]
    set new [odb::dbNet_create $block eco_$name]
    $pin disconnect
    $pin connect $new
    $inst setDoNotTouch $kept
    dict set changed_nets [$old getName] $old
    return [list $old $new]
}

# Issue limit: candidate_valid is also held while outstanding >= 6
lassign [split_pin $candidate D] held_before held_after
# Each gate stands by the cells of its slowest input, so that the counters,
# whose registers have time to spare, take the longer wires
add_gate eco_issue_limit sky130_fd_sc_hd__a21boi_1 \
    [list A1 $outstanding_2 A2 $outstanding_1 B1_N $held_before] $held_after \
    [list $held_before $held_after]

# Stray response: bvalid && bready with the response FIFO empty. The bvalid
# copy goes through a delay cell, because a path from the port shorter than
# its others would raise the port's hold requirement.
set bvalid_copy [odb::dbNet_create $block eco_bvalid]
add_gate eco_bvalid_tap sky130_fd_sc_hd__dlygate4sd3_1 \
    [list A $bvalid_port] $bvalid_copy \
    [list $bvalid_buffer]
set bready_copy [odb::dbNet_create $block eco_bready]
add_gate eco_bready_tap sky130_fd_sc_hd__buf_2 \
    [list A $bready_port] $bready_copy \
    [list $bready_buffer]
set unanswered [odb::dbNet_create $block eco_response_unanswered]
add_gate eco_stray_detect sky130_fd_sc_hd__and2b_1 \
    [list A_N $occupied B $bvalid_copy] $unanswered \
    [list $occupied_gate $bvalid_buffer]

# Error: the old next value ORed with unanswered && bready. The A21O takes
# the hold buffer's place in the path, since a gate in series would move the
# m_axi_bresp arcs by its whole delay. The buffer is left as a load on the D
# net with its output open, because the patch removes no cell.
set error_before [pin_net $error_driver A]
set kept [$error_driver isDoNotTouch]
$error_driver setDoNotTouch 0
[$error_driver findITerm X] disconnect
[$error_driver findITerm A] disconnect
[$error_driver findITerm A] connect $error_net
$error_driver setDoNotTouch $kept
add_gate eco_stray_error sky130_fd_sc_hd__a21o_1 \
    [list A1 $unanswered A2 $bready_copy B1 $error_before] $error_net \
    [list $error_flop]
close $report

# Start cells return to their own status, but for the fillers that gave way
global_connect
foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# ----------------------------------------------------------------------------
# Nets whose pins changed
# ----------------------------------------------------------------------------

dict for {name net} $changed_nets {
    if {[above_met3 $net]} {
        error "$name is wired above met3, which the ECO keeps"
    }
}
set list [open $eco_dir/eco_nets.txt w]
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $list $name
}
close $list
set list [open $eco_dir/eco_removed.txt w]
puts $list [join $removed_fillers \n]
close $list
stage_log "[dict size $changed_nets] nets to route, [llength $removed_fillers] fillers removed"

write_db  $eco_dir/eco_patched.odb
write_def $eco_dir/eco_patched.def
