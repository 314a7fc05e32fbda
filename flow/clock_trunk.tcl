# ----------------------------------------------------------------------------
# clock_trunk.tcl : core clock trunk from the clock root to leaf taps
# ----------------------------------------------------------------------------

# core_clk: the output net of the clock root's combiner
proc clock_root_net {} {
    global clock_root_combiner
    foreach inst [[ord::get_db_block] getInsts] {
        if {[plain_name $inst] eq $clock_root_combiner} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    error "no combiner $clock_root_combiner in the clock root"
}

proc macro_boxes {margin} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    return $boxes
}

# nearest point outside every macro and its margin
proc clear_of_macros {x y} {
    global trunk_keepout
    foreach box $trunk_keepout {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] \
                            [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
            set best [lindex [lsort -real -index 0 [lmap move $moves {
                list [expr {abs([lindex $move 0]) + abs([lindex $move 1])}] {*}$move
            }]] 0]
            return [clear_of_macros [expr {$x + [lindex $best 1]}] [expr {$y + [lindex $best 2]}]]
        }
    }
    list $x $y
}

set trunk_count 0
set trunk_cells {}
set trunk_nets {}

# A trunk buffer or inverter at a point, driven by a net; returns its output
# net. No net takes the name of an instance: parasitics files name a net's
# inner nodes NET:N, which a reader would take for an instance's pin.
proc trunk_buffer {input_net x y {name ""} {master ""}} {
    global trunk_master trunk_count trunk_cells trunk_nets
    set block [ord::get_db_block]
    if {$name eq ""} {
        set name clock_trunk_[incr trunk_count]
    }
    if {$master eq ""} {
        set master $trunk_master
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        } else {
            $iterm connect $input_net
        }
    }
    lassign [clear_of_macros $x $y] x y
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend trunk_cells $inst
    lappend trunk_nets $net
    return $net
}

# Buffers every step along a straight or L-shaped way, north first; returns
# the net at the end.
proc trunk_path {net from to step} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / double($step))))}]
    for {set k 1} {$k < $count} {incr k} {
        set walked [expr {$length * $k / double($count)}]
        if {$walked <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $walked}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($walked - abs($y1 - $y0))}]
            set y $y1
        }
        set net [trunk_buffer $net $x $y]
    }
    return $net
}

proc sink_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Quarters of a region, each cut again depth - 1 times.
proc split_region {region depth} {
    if {$depth == 0} {
        return [list $region]
    }
    lassign $region x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set parts {}
    foreach quarter [list \
        [list $x0 $y0 $x  $y ] [list $x  $y0 $x1 $y ] \
        [list $x0 $y  $x  $y1] [list $x  $y  $x1 $y1]] {
        lappend parts {*}[split_region $quarter [expr {$depth - 1}]]
    }
    return $parts
}

proc sinks_inside {sinks region} {
    lassign $region x0 y0 x1 y1
    set inside {}
    foreach sink $sinks {
        lassign [sink_point $sink] sx sy
        if {$sx >= $x0 && $sx < $x1 && $sy >= $y0 && $sy < $y1} {
            lappend inside $sink
        }
    }
    return $inside
}

# H-tree over a region, reached by a net at the region's middle: there four
# branch drivers, one for each quarter, each drive a wire to the middle of
# their quarter, level by level. At the last level the leaf taps stand
# together at the node, one for each region tap_depth cuts below it.
# Returns {tap net, sinks, region} for each leaf.
proc grow_htree {net region level sinks} {
    global htree_levels tap_depth trunk_step tap_count branch_master
    lassign $region x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set taps {}
    if {$level == $htree_levels} {
        foreach part [split_region $region $tap_depth] {
            set inside [sinks_inside $sinks $part]
            if {[llength $inside]} {
                set tap [trunk_buffer $net $x $y clock_tap_[incr tap_count]]
                lappend taps [list $tap $inside $part]
            }
        }
        return $taps
    }
    foreach quarter [split_region $region 1] {
        set inside [sinks_inside $sinks $quarter]
        if {![llength $inside]} {
            continue
        }
        lassign $quarter h0 g0 h1 g1
        set child [list [expr {($h0 + $h1) / 2.0}] [expr {($g0 + $g1) / 2.0}]]
        set branch [trunk_buffer $net $x $y "" $branch_master]
        set branch [trunk_path $branch [list $x $y] $child $trunk_step]
        lappend taps {*}[grow_htree $branch $quarter [expr {$level + 1}] $inside]
    }
    return $taps
}

proc is_clock_gate {inst} {
    regexp {__s?dlclkp_} [[$inst getMaster] getName]
}

# The registers behind a clock gate are planned with the plain sinks, so
# that each leaf region knows its gated registers too. Returns the planned
# pins and a dict of gated register pin to gate.
proc plan_sinks {sinks} {
    set planned {}
    set owners [dict create]
    foreach sink $sinks {
        set inst [$sink getInst]
        if {![is_clock_gate $inst]} {
            lappend planned $sink
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        foreach load [$gated getITerms] {
            if {![$load isOutputSignal]} {
                lappend planned $load
                dict set owners $load $inst
            }
        }
    }
    list $planned $owners
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Plain sinks join their region's tap. A clock gate whose registers lie in
# several regions gets a copy for each further region, with the same
# enables. Each gate or copy stands in for the branch buffer above its tap:
# it hangs on that buffer's input beside it, and drives a gate tap beside
# the region's tap, so that gated and plain registers see the same number
# of stages and wires. Returns {driver net, sinks} for each tap and each
# gate tap.
proc connect_taps {taps owners} {
    global trunk_master
    set block [ord::get_db_block]
    set groups [dict create]
    set drivers {}
    foreach tap $taps {
        lassign $tap tap_net tap_sinks
        set plain {}
        foreach sink $tap_sinks {
            if {[dict exists $owners $sink]} {
                dict lappend groups [list [dict get $owners $sink] $tap_net] $sink
            } else {
                $sink connect $tap_net
                lappend plain $sink
            }
        }
        if {[llength $plain]} {
            lappend drivers [list $tap_net $plain]
        }
    }
    set used [dict create]
    dict for {key loads} $groups {
        lassign $key gate tap_net
        set tap [net_driver_inst $tap_net]
        set branch [net_driver_inst [[$tap findITerm A] getNet]]
        if {[string match *inv* [[$branch getMaster] getName]]} {
            error "clock gate [$gate getName] would stand in for the inverting branch [$branch getName]"
        }
        if {[dict exists $used $gate]} {
            set name "[$gate getName]_[$tap_net getName]"
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            foreach iterm [$gate getITerms] {
                set net [$iterm getNet]
                set pin [[$iterm getMTerm] getName]
                if {$net ne "NULL" && $pin ni {CLK GCLK} && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                    [$copy findITerm $pin] connect $net
                }
            }
            set gated [odb::dbNet_create $block ${name}_out]
            $gated setSigType CLOCK
            [$copy findITerm GCLK] connect $gated
            set gate $copy
        }
        dict set used $gate 1
        [$gate findITerm CLK] connect [[$branch findITerm A] getNet]
        set box [$branch getBBox]
        $gate setLocation [$box xMin] [$box yMin]
        $gate setPlacementStatus PLACED
        set box [$tap getBBox]
        set gate_tap [trunk_buffer [[$gate findITerm GCLK] getNet] \
            [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] "[$tap getName]_[$gate getName]"]
        lappend drivers [list $gate_tap $loads]
    }
    return $drivers
}

# Leaf clusters: the sinks of one driver are split into groups of nearly
# equal count, each no larger than the fanout limit, by cuts across the
# longer side; each group gets a buffer at its middle, sized by its count.
proc build_leaves {driver_net sinks} {
    global leaf_fanout leaf_sizes leaf_count trunk_cells
    set block [ord::get_db_block]
    set items [lmap sink $sinks {list $sink {*}[sink_point $sink]}]
    set count [expr {int(ceil([llength $items] / double($leaf_fanout)))}]
    foreach cluster [split_groups $items $count] {
        set master [lindex $leaf_sizes end 1]
        foreach {limit name} [concat {*}$leaf_sizes] {
            if {[llength $cluster] <= $limit} {
                set master $name
                break
            }
        }
        set name clock_leaf_[incr leaf_count]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType CLOCK
        [$inst findITerm A] connect $driver_net
        [$inst findITerm X] connect $net
        set xs {}
        set ys {}
        foreach member $cluster {
            lassign $member sink x y
            $sink disconnect
            $sink connect $net
            lappend xs $x
            lappend ys $y
        }
        lassign [clear_of_macros [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] x y
        $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
        lappend trunk_cells $inst
    }
}

# Each tap, plain or gated, is sized by the leaf buffers it drives, so that
# light and heavy taps take about the same time.
proc size_taps {drivers} {
    global tap_sizes
    foreach item $drivers {
        set net [lindex $item 0]
        set tap [net_driver_inst $net]
        set leaves [expr {[llength [$net getITerms]] - 1}]
        foreach {limit name} [concat {*}$tap_sizes] {
            if {$leaves <= $limit} {
                $tap swapMaster [[ord::get_db] findMaster $name]
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

proc leaf_arrival {leaf} {
    get_property [get_pins [$leaf getName]/X] arrival_max_rise
}

proc leaf_slew {leaf} {
    get_property [get_pins [$leaf getName]/X] slew_max
}

# A delay cell between a leaf and its tap.
proc delay_leaf {leaf master} {
    global leaf_count trunk_cells
    set block [ord::get_db_block]
    set name clock_delay_[incr leaf_count]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    set input [$leaf findITerm A]
    set source [$input getNet]
    $input disconnect
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $net
    $input connect $net
    set box [$leaf getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    lappend trunk_cells $cell
}

# A leaf whose edge leaves slower than the slew limit goes back to the next
# larger size and stays there. Returns the count.
proc restore_leaves {leaves held_name} {
    global leaf_slew_limit
    upvar $held_name held
    set larger {
        sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
        sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    }
    set restored 0
    foreach leaf $leaves {
        set master [[$leaf getMaster] getName]
        if {[dict exists $larger $master] && [leaf_slew $leaf] > $leaf_slew_limit} {
            $leaf swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
            dict set held $leaf 1
            incr restored
        }
    }
    return $restored
}

# Leaves that the estimate shows early against the latest leaf of the first
# look are slowed round by round, so that the latest arrival does not move:
# a gap that a delay cell fits gets the largest that fits, a smaller gap a
# smaller leaf. Each round first gives back the size of leaves that broke
# the slew limit. Returns the spread left, in ns.
proc balance_leaves {leaves rounds band} {
    global delay_steps
    set smaller {
        sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
        sky130_fd_sc_hd__clkbuf_8  sky130_fd_sc_hd__clkbuf_4
    }
    set held [dict create]
    estimate_parasitics -placement
    set arrivals [lmap leaf $leaves {leaf_arrival $leaf}]
    set target [tcl::mathfunc::max {*}$arrivals]
    for {set round 1} {$round <= $rounds} {incr round} {
        set earliest [tcl::mathfunc::min {*}$arrivals]
        stage_log [format "leaf balance round %d: arrivals %.3f to %.3f ns, aim %.3f" \
            $round $earliest [tcl::mathfunc::max {*}$arrivals] $target]
        set restored [restore_leaves $leaves held]
        set delayed 0
        set resized 0
        foreach leaf $leaves arrival $arrivals {
            set master [[$leaf getMaster] getName]
            set gap [expr {$target - $arrival}]
            if {$gap <= $band} {
                continue
            }
            set step ""
            foreach {delay cell} $delay_steps {
                if {$delay <= $gap + $band / 2.0} {
                    set step $cell
                }
            }
            if {$step ne ""} {
                delay_leaf $leaf $step
                incr delayed
            } elseif {![dict exists $held $leaf] && [dict exists $smaller $master]} {
                $leaf swapMaster [[ord::get_db] findMaster [dict get $smaller $master]]
                incr resized
            }
        }
        stage_log "leaf balance round $round: $delayed delay cells, $resized leaves made smaller, $restored restored"
        if {$delayed + $resized + $restored == 0} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
        set arrivals [lmap leaf $leaves {leaf_arrival $leaf}]
    }
    set restored [restore_leaves $leaves held]
    if {$restored} {
        stage_log "leaf balance: $restored leaves restored at the end"
        detailed_placement
        estimate_parasitics -placement
        set arrivals [lmap leaf $leaves {leaf_arrival $leaf}]
    }
    expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}
