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

# Each clock gate's registers are cut by location into clusters of at most
# gate_cluster_size within gate_cluster_span, and each cluster gets its own
# copy of the gate at its middle, in place of a leaf buffer, so that gated
# and plain registers see the same number of stages. The copies share the
# gate's enable and test enable, so each is the same function as the gate.
# Returns the sinks with every gate's clock pin in place of the gate's, and
# the gates.
proc clone_gates {sinks} {
    global gate_cluster_size gate_cluster_span
    set planned {}
    set gates {}
    foreach sink $sinks {
        set gate [$sink getInst]
        if {![is_clock_gate $gate]} {
            lappend planned $sink
            continue
        }
        set net [[$gate findITerm GCLK] getNet]
        set items {}
        foreach load [$net getITerms] {
            if {![$load isOutputSignal]} {
                lappend items [list $load {*}[sink_point $load]]
            }
        }
        set count [expr {int(ceil([llength $items] / double($gate_cluster_size)))}]
        set copies 0
        foreach cluster [narrow_groups [split_groups $items $count] [um $gate_cluster_span]] {
            set leaf $gate
            if {$copies} {
                set leaf [copy_gate $gate "[$gate getName]_copy_$copies"]
            }
            incr copies
            place_leaf $leaf $cluster [[$leaf findITerm GCLK] getNet]
            size_gate $leaf [llength $cluster]
            lappend planned [$leaf findITerm CLK]
            lappend gates $leaf
        }
        set ::gate_copies([$gate getName]) $copies
    }
    list $planned $gates
}

# A gate of the largest size whose edge leaves slower than the leaf slew
# limit shares its registers, cut in two by location, with a further copy
# on the same tap. Returns the new copies.
proc split_gates {gates} {
    global leaf_slew_limit gate_sizes
    set largest [lindex $gate_sizes end 1]
    set slow {}
    foreach gate $gates {
        if {[[$gate getMaster] getName] eq $largest && [leaf_slew $gate] > $leaf_slew_limit} {
            lappend slow $gate
        }
    }
    set added {}
    foreach gate $slow {
        set net [[$gate findITerm GCLK] getNet]
        set items {}
        foreach load [$net getITerms] {
            if {![$load isOutputSignal]} {
                lappend items [list $load {*}[sink_point $load]]
            }
        }
        if {[llength $items] < 2} {
            continue
        }
        regsub {_copy_[0-9]+$} [$gate getName] {} original
        if {![info exists ::gate_copies($original)]} {
            set ::gate_copies($original) 1
        }
        set copy [copy_gate $gate "${original}_copy_$::gate_copies($original)"]
        incr ::gate_copies($original)
        [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
        lassign [split_groups $items 2] first second
        place_leaf $gate $first $net
        place_leaf $copy $second [[$copy findITerm GCLK] getNet]
        size_gate $gate [llength $first]
        size_gate $copy [llength $second]
        lappend added $copy
    }
    return $added
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Clock gates hang on their region's tap, in place of a leaf buffer, and
# plain sinks join it too. Returns {tap net, plain sinks} for each tap
# with plain sinks.
proc connect_taps {taps} {
    set drivers {}
    foreach tap $taps {
        lassign $tap tap_net tap_sinks
        set plain {}
        foreach sink $tap_sinks {
            $sink connect $tap_net
            if {![is_clock_gate [$sink getInst]]} {
                lappend plain $sink
            }
        }
        if {[llength $plain]} {
            lappend drivers [list $tap_net $plain]
        }
    }
    return $drivers
}

# A gate's copy: every pin but the clocks joins the gate's own net.
proc copy_gate {gate name} {
    set block [ord::get_db_block]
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
    return $copy
}

# Moves a cluster's sinks onto a leaf's output net and puts the leaf at the
# cluster's middle.
proc place_leaf {inst cluster net} {
    set xs {}
    set ys {}
    foreach member $cluster {
        lassign $member sink x y
        if {[$sink getNet] ne $net} {
            $sink disconnect
            $sink connect $net
        }
        lappend xs $x
        lappend ys $y
    }
    lassign [clear_of_macros [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                             [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] x y
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Gate size by register count, from the size whose rise and fall differ
# least at that load over the three corners
proc size_gate {gate count} {
    global gate_sizes
    set master [lindex $gate_sizes end 1]
    foreach {limit name} [concat {*}$gate_sizes] {
        if {$count <= $limit} {
            set master $name
            break
        }
    }
    if {[[$gate getMaster] getName] ne $master} {
        $gate swapMaster [[ord::get_db] findMaster $master]
    }
}

# Leaf clusters: the sinks of one driver are split into groups of nearly
# equal count, each no larger than the fanout limit, by cuts across the
# longer side; each group gets a leaf at its middle, sized by its count.
# With leaf_gate set, every leaf is that clock gate with its enable tied
# high, so that plain and gated registers see the same cell.
proc build_leaves {driver_net sinks} {
    global leaf_fanout leaf_sizes leaf_count trunk_cells leaf_cells leaf_gate gates gate_cluster_size
    set block [ord::get_db_block]
    set items [lmap sink $sinks {list $sink {*}[sink_point $sink]}]
    set fanout [expr {$leaf_gate eq "" ? $leaf_fanout : $gate_cluster_size}]
    set count [expr {int(ceil([llength $items] / double($fanout)))}]
    foreach cluster [split_groups $items $count] {
        set name clock_leaf_[incr leaf_count]
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType CLOCK
        if {$leaf_gate ne ""} {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_gate] $name]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] ${name}_tie]
            set high [odb::dbNet_create $block ${name}_enable]
            set low [odb::dbNet_create $block ${name}_test]
            [$tie findITerm HI] connect $high
            [$tie findITerm LO] connect $low
            [$inst findITerm GATE] connect $high
            [$inst findITerm SCE] connect $low
            [$inst findITerm CLK] connect $driver_net
            [$inst findITerm GCLK] connect $net
            place_leaf $inst $cluster $net
            size_gate $inst [llength $cluster]
            set box [$inst getBBox]
            $tie setLocation [$box xMax] [$box yMin]
            $tie setPlacementStatus PLACED
            lappend gates $inst
        } else {
            set master [lindex $leaf_sizes end 1]
            foreach {limit cell} [concat {*}$leaf_sizes] {
                if {[llength $cluster] <= $limit} {
                    set master $cell
                    break
                }
            }
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            [$inst findITerm A] connect $driver_net
            [$inst findITerm X] connect $net
            place_leaf $inst $cluster $net
        }
        lappend trunk_cells $inst
        lappend leaf_cells $inst
    }
}

# Groups whose sinks spread wider than the span, half width plus half
# height, are cut in two until none does.
proc narrow_groups {groups span} {
    set narrow {}
    foreach group $groups {
        set xs [lmap item $group {lindex $item 1}]
        set ys [lmap item $group {lindex $item 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $group] > 1 && $width > $span} {
            lappend narrow {*}[narrow_groups [split_groups $group 2] $span]
        } else {
            lappend narrow $group
        }
    }
    return $narrow
}

# A tap with more loads than tap_max_loads shares them, cut by location,
# with further taps beside it on the same input. Returns every tap net.
proc split_taps {tap_nets} {
    global tap_max_loads
    set nets {}
    foreach net $tap_nets {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [list $iterm {*}[sink_point $iterm]]
            }
        }
        set count [expr {int(ceil([llength $loads] / double($tap_max_loads)))}]
        set tap [net_driver_inst $net]
        set input [[$tap findITerm A] getNet]
        set box [$tap getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [$box yMin]
        set part 0
        foreach group [split_groups $loads $count] {
            if {$part} {
                set group_net [trunk_buffer $input $x $y "[$tap getName]_$part"]
                foreach item $group {
                    set iterm [lindex $item 0]
                    $iterm disconnect
                    $iterm connect $group_net
                }
                lappend nets $group_net
            } else {
                lappend nets $net
            }
            incr part
        }
    }
    return $nets
}

# Each tap is sized by the leaves and gates it drives, so that light and
# heavy taps take about the same time.
proc size_taps {tap_nets} {
    global tap_sizes
    foreach net $tap_nets {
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

proc leaf_output {leaf} {
    if {[is_clock_gate $leaf]} {
        return [$leaf getName]/GCLK
    }
    return [$leaf getName]/X
}

proc leaf_input {leaf} {
    if {[is_clock_gate $leaf]} {
        return [$leaf findITerm CLK]
    }
    return [$leaf findITerm A]
}

# The falling edge's arrival counts from the clock's falling edge: the
# offset between the edges at the combiner's output is taken off, so that
# a leaf's two figures compare.
proc root_edge_offset {} {
    foreach iterm [[clock_root_net] getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            return [expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_max_rise]}]
        }
    }
    error "no driver of the clock root net"
}

proc leaf_arrivals {leaf offset} {
    set pin [get_pins [leaf_output $leaf]]
    list [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_fall] - $offset}]
}

proc leaf_slew {leaf} {
    get_property [get_pins [leaf_output $leaf]] slew_max
}

# A delay cell between a leaf and its tap.
proc delay_leaf {leaf master} {
    global leaf_count trunk_cells
    set block [ord::get_db_block]
    set name clock_delay_[incr leaf_count]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    set input [leaf_input $leaf]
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
        sky130_fd_sc_hd__clkbuf_4    sky130_fd_sc_hd__clkbuf_8
        sky130_fd_sc_hd__clkbuf_8    sky130_fd_sc_hd__clkbuf_16
        sky130_fd_sc_hd__sdlclkp_1   sky130_fd_sc_hd__sdlclkp_2
        sky130_fd_sc_hd__sdlclkp_2   sky130_fd_sc_hd__sdlclkp_4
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
# smaller leaf. Both edges count: each has its aim, the latest of that edge
# at any leaf, and a leaf's gap is the smaller of its two leads, so that
# neither edge is pushed past its aim. Each round first
# gives back the size of leaves that broke the slew limit. Returns the
# spread left, in ns.
proc balance_leaves {leaves rounds band} {
    global delay_steps
    set smaller {
        sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
        sky130_fd_sc_hd__clkbuf_8  sky130_fd_sc_hd__clkbuf_4
    }
    set held [dict create]
    estimate_parasitics -placement
    set offset [root_edge_offset]
    set arrivals [lmap leaf $leaves {leaf_arrivals $leaf $offset}]
    set target_rise [tcl::mathfunc::max {*}[lmap pair $arrivals {lindex $pair 0}]]
    set target_fall [tcl::mathfunc::max {*}[lmap pair $arrivals {lindex $pair 1}]]
    for {set round 1} {$round <= $rounds} {incr round} {
        set rises [lmap pair $arrivals {lindex $pair 0}]
        set falls [lmap pair $arrivals {lindex $pair 1}]
        stage_log [format "leaf balance round %d: rising %.3f to %.3f ns, falling %.3f to %.3f ns, aims %.3f and %.3f" \
            $round [tcl::mathfunc::min {*}$rises] [tcl::mathfunc::max {*}$rises] \
            [tcl::mathfunc::min {*}$falls] [tcl::mathfunc::max {*}$falls] $target_rise $target_fall]
        set restored [restore_leaves $leaves held]
        set delayed 0
        set resized 0
        foreach leaf $leaves pair $arrivals {
            set master [[$leaf getMaster] getName]
            lassign $pair rise fall
            set gap [expr {min($target_rise - $rise, $target_fall - $fall)}]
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
        set arrivals [lmap leaf $leaves {leaf_arrivals $leaf $offset}]
    }
    set restored [restore_leaves $leaves held]
    if {$restored} {
        stage_log "leaf balance: $restored leaves restored at the end"
        detailed_placement
        estimate_parasitics -placement
        set arrivals [lmap leaf $leaves {leaf_arrivals $leaf $offset}]
    }
    set rises [lmap pair $arrivals {lindex $pair 0}]
    set falls [lmap pair $arrivals {lindex $pair 1}]
    set lags [lmap rise $rises fall $falls {expr {$fall - $rise}}]
    stage_log [format "leaf edges: falling edge %.3f to %.3f ns after the rising one" \
        [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags]]
    expr {[tcl::mathfunc::max {*}$rises] - [tcl::mathfunc::min {*}$rises]}
}

# Rising arrivals at the leaves' outputs and at the register clock pins
# behind them, in the estimate
proc log_tree_estimate {title leaves} {
    set outputs {}
    set pins {}
    foreach leaf $leaves {
        lappend outputs [get_property [get_pins [leaf_output $leaf]] arrival_max_rise]
        foreach iterm [[[$leaf findITerm [lindex [split [leaf_output $leaf] /] end]] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend pins [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            }
        }
    }
    stage_log [format "%s: leaf outputs %.3f to %.3f ns, %d register clock pins %.3f to %.3f ns" $title \
        [tcl::mathfunc::min {*}$outputs] [tcl::mathfunc::max {*}$outputs] [llength $pins] \
        [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
}
