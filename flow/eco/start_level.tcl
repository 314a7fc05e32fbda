# ----------------------------------------------------------------------------
# start_level.tcl : the core's start-up level into the clock root
# ----------------------------------------------------------------------------

# The layout's netlist is that of release 1.3, in which each side of the
# clock root marks the end of start-up with a register of its own, set
# through an OR by the first hold_sel it sees. This script makes the routed
# database the design of rtl/: the mode control gets the register started,
# set once hold_count reaches 7 and held until reset, on the scan chain after
# hold_sel; each side's start-up register becomes the second stage of a
# synchronizer of started, behind a new first stage. Each OR stays in place
# with its output open, since taking it out would route its input nets, which
# pass the combiner, again. Nets that only gain a pin keep their wires, and
# the gates, the combiner, the source clock port nets and the tree above the
# leaves keep cells and wires. Cells and nets take the names that synthesis
# of the RTL gives them.

set block [ord::get_db_block]
set db    [ord::get_db]

proc eco_fail {text} {
    error "start level: $text"
}

proc eco_instance {name} {
    set found [eco_find $name*]
    if {[llength $found] != 1} {
        eco_fail "[llength $found] cells match $name"
    }
    return [lindex $found 0]
}

proc eco_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        eco_fail "[plain_name $inst]/$pin is open"
    }
    return [$iterm getNet]
}

proc eco_cell {master name x y} {
    global block db
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$cell eq "NULL"} {
        eco_fail "no cell $name of $master"
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return $cell
}

proc eco_new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        eco_fail "no net $name"
    }
    return $net
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_fail "[plain_name $inst] has no pin $pin"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# Cells by unescaped name, any master
proc eco_find {pattern} {
    set block [ord::get_db_block]
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------

set before {}
set locked {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental

set added {}
set nets  {}
set kept_nets {}
proc touch {net} {
    global nets
    dict set nets [$net getName] $net
}
# nets that only gain pins keep their wires
proc extend {net} {
    global kept_nets
    dict set kept_nets [$net getName] $net
}

# ----------------------------------------------------------------------------
# Mode control
# ----------------------------------------------------------------------------

set hold_sel [eco_instance {u_mode_control.hold_sel$}]
lassign [$hold_sel getLocation] x y
set row_height [um 2.72]

set count {}
foreach bit {0 1 2 3} {
    lappend count [eco_net [eco_instance "u_mode_control.hold_count\[$bit\]\$"] Q]
}
set clock      [eco_net $hold_sel CLK]
set reset      [eco_net $hold_sel RESET_B]
set scan_en    [eco_net $hold_sel SCE]

# The chain goes on from hold_sel to the register whose scan input takes it
set chains_file $build_dir/6_eco.scan_chains.txt
set channel [open $chains_file]
set chain_lines [split [read -nonewline $channel] "\n"]
close $channel
set at [lsearch -regexp $chain_lines {^\s+u_mode_control\.hold_sel\$\S*\s}]
if {$at < 0} {
    eco_fail "u_mode_control.hold_sel is on no chain in $chains_file"
}
set next_line [lindex $chain_lines [expr {$at + 1}]]
if {![regexp {^\s+(\S+)\s} $next_line -> next_name]} {
    eco_fail "u_mode_control.hold_sel ends its chain in $chains_file"
}
set next [$block findInst [string map {[ \\[ ] \\]} $next_name]]
if {$next eq "NULL"} {
    set next [eco_instance $next_name]
}
set scan_data [eco_net $next SCD]

set started_net [eco_new_net {u_mode_control.started}]
set decode_net  [eco_new_net start_level_count]
set next_net    [eco_new_net start_level_next]

# hold_count == 7
set decode [eco_cell sky130_fd_sc_hd__and4b_1 start_level_decode $x [expr {$y + $row_height}]]
eco_connect $decode A_N [lindex $count 3]
eco_connect $decode B   [lindex $count 2]
eco_connect $decode C   [lindex $count 1]
eco_connect $decode D   [lindex $count 0]
eco_connect $decode X   $decode_net

# Held once set
set hold [eco_cell sky130_fd_sc_hd__or2_1 start_level_hold $x [expr {$y + $row_height}]]
eco_connect $hold A $started_net
eco_connect $hold B $decode_net
eco_connect $hold X $next_net

set started [eco_cell sky130_fd_sc_hd__sdfrtp_1 {u_mode_control.started$_DFFE_PP0P_} $x [expr {$y + 2 * $row_height}]]
eco_connect $started CLK     $clock
eco_connect $started RESET_B $reset
eco_connect $started D       $next_net
eco_connect $started SCE     $scan_en
eco_connect $started SCD     $scan_data
eco_connect $started Q       $started_net
eco_connect $next    SCD     $started_net
lappend added $decode $hold $started
foreach net [concat $count [list $clock $reset $scan_en]] {
    extend $net
}
touch $scan_data

# ----------------------------------------------------------------------------
# Clock root sides
# ----------------------------------------------------------------------------

foreach side {sys vid} {
    set old [eco_instance "u_clock_root.${side}_started\$"]
    if {[[$old getMaster] getName] ne "sky130_fd_sc_hd__dfrtn_1"} {
        eco_fail "[plain_name $old] is a [[$old getMaster] getName]"
    }
    set side_clock [eco_net $old CLK_N]
    set side_reset [eco_net $old RESET_B]
    set level      [eco_net $old Q]
    set feedback   [eco_net $old D]

    # The start-up register took its own output or the side's hold
    set gate ""
    foreach iterm [$feedback getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match sky130_fd_sc_hd__or2_* [[$gate getMaster] getName]]} {
        eco_fail "the start-up register of the $side side is not set through an OR"
    }
    set gate_inputs {}
    foreach pin {A B} {
        lappend gate_inputs [eco_net $gate $pin]
    }
    set held [lsearch -exact [lmap net $gate_inputs {$net getName}] [$level getName]]
    if {$held < 0} {
        eco_fail "the $side side's OR does not take the register's output"
    }

    # Second stage: the start-up register, renamed
    if {![$old rename "u_clock_root.u_${side}_started.q\$_DFF_NN0_"]} {
        eco_fail "[plain_name $old] could not be renamed"
    }
    if {![$level rename "u_clock_root.u_${side}_started.q"]} {
        eco_fail "[$level getName] could not be renamed"
    }

    # First stage, beside it
    lassign [$old getLocation] side_x side_y
    set stage_net [eco_new_net "u_clock_root.u_${side}_started.stage1"]
    set stage [eco_cell sky130_fd_sc_hd__dfrtn_1 "u_clock_root.u_${side}_started.stage1\$_DFF_NN0_" \
        $side_x [expr {$side_y + 6 * $row_height}]]
    eco_connect $stage CLK_N   $side_clock
    eco_connect $stage RESET_B $side_reset
    eco_connect $stage D       $started_net
    eco_connect $stage Q       $stage_net
    eco_connect $old   D       $stage_net
    $stage setDoNotTouch [$old isDoNotTouch]
    lappend added $stage

    # The OR stays with its output open
    odb::dbNet_destroy $feedback

    foreach net [list $side_clock $side_reset] {
        extend $net
    }

    # The chain file lists the root's registers off the chains by name
    set at [lsearch -regexp $chain_lines "^off u_clock_root\\.${side}_started\\\$"]
    if {$at < 0} {
        eco_fail "u_clock_root.${side}_started is not listed off the chains in $chains_file"
    }
    set words [regexp -all -inline {\S+} [lindex $chain_lines $at]]
    set reason [lrange $words 2 end]
    set chain_lines [lreplace $chain_lines $at $at \
        "off u_clock_root.u_${side}_started.q\$_DFF_NN0_ [join $reason]" \
        "off u_clock_root.u_${side}_started.stage1\$_DFF_NN0_ [join $reason]"]
}
touch $started_net
touch $decode_net
touch $next_net

# started joins the chain after hold_sel
set at [lsearch -regexp $chain_lines {^\s+u_mode_control\.hold_sel\$\S*\s}]
set chain_lines [linsert $chain_lines [expr {$at + 1}] "  u_mode_control.started\$_DFFE_PP0P_ sky130_fd_sc_hd__sdfrtp_1"]
for {set index $at} {$index >= 0} {incr index -1} {
    set words [regexp -all -inline {\S+} [lindex $chain_lines $index]]
    if {[lindex $words 0] eq "chain"} {
        lset words 2 [expr {[lindex $words 2] + 1}]
        lset chain_lines $index [join $words]
        break
    }
}
if {$index < 0} {
    eco_fail "no chain line above u_mode_control.hold_sel in $chains_file"
}
set channel [open $chains_file w]
puts $channel [join $chain_lines "\n"]
close $channel

# ----------------------------------------------------------------------------
# Placement and wiring
# ----------------------------------------------------------------------------

set_placement_padding -masters $padding_masters -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set added_names [lmap inst $added {$inst getName}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name in $added_names || ([dict exists $before $name] && [dict get $before $name] ne [$inst getLocation])} {
        if {$name ni $added_names} {
            stage_log "start level: [plain_name $inst] moved in legalization"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                touch $net
            }
        }
    }
}
foreach name {sys_clk vid_clk scan_clk core_clk} {
    if {[dict exists $nets $name]} {
        eco_fail "the ECO would route $name again"
    }
}
foreach name [dict keys $kept_nets] {
    dict unset nets $name
}
stage_log "start level: [dict size $kept_nets] nets keep their wires: [dict keys $kept_nets]"
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
foreach inst $added {
    lassign [$inst getLocation] cell_x cell_y
    stage_log [format "start level: %-40s at %8.2f %8.2f" [plain_name $inst] \
        [expr {$cell_x / double([$block getDbUnitsPerMicron])}] [expr {$cell_y / double([$block getDbUnitsPerMicron])}]]
}
stage_log "start level: [llength $added] cells added, [dict size $nets] nets routed again"
