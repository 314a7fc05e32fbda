# ----------------------------------------------------------------------------
# cts.tcl : clock trunk, leaves and timing repair at both corners
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]

set_thread_count $thread_count
open_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Source clock branches
# ----------------------------------------------------------------------------

# The clock root's own registers hang on the source clock ports. Each port
# gets one buffer for them, so that they sit behind a tree of their own and
# the gate keeps the port to itself.
foreach port {sys_clk vid_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set registers {}
    foreach iterm [$port_net getITerms] {
        if {![regexp {__s?dlclkp_} [[[$iterm getInst] getMaster] getName]] && ![$iterm isOutputSignal]} {
            lappend registers $iterm
        }
    }
    if {![llength $registers]} {
        continue
    }
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $source_clock_master] clock_root_${port}_buffer]
    set branch [odb::dbNet_create $block clock_root_${port}]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $branch
    foreach iterm $registers {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $branch
        $inst setDoNotTouch $kept
    }
    $buffer setLocation [$pin xMin] [expr {[$pin yMax] + [um 30]}]
    $buffer setPlacementStatus PLACED
    stage_log "$port: buffer for [llength $registers] clock root registers"
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

set root_net [clock_root_net]
set sinks {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
    }
}
foreach iterm $sinks {
    $iterm disconnect
}

foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set root_box [[$iterm getInst] getBBox]
    }
}
set root_point [list [expr {([$root_box xMin] + [$root_box xMax]) / 2}] [$root_box yMax]]
set core [$block getCoreArea]
set core_region [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set trunk_keepout [macro_boxes [um [expr {$macro_halo + 2.0}]]]
set trunk_step [um $trunk_step]
set tap_count 0

# The combiner drives only the root driver beside it, which drives the way
# to the die's middle. The root and every branch level invert, so their
# count must be even for the taps to see the clock's own edge.
if {[string match *inv* $branch_master] && (1 + $htree_levels) % 2} {
    error "an odd number of inverting trunk levels (root and $htree_levels branch levels)"
}
set site [odb::dbStringProperty_find $block clock_root_driver_site]
if {$site eq "NULL"} {
    error "the floorplan kept no site for the root driver"
}
lassign [$site getValue] site_x site_y site_orient
set site_width [[[ord::get_db] findMaster $root_buffer_master] getWidth]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == $site_x && [$box yMin] == $site_y && [$box xMax] == $site_x + $site_width} {
        odb::dbBlockage_destroy $blockage
    }
}
set root_net [trunk_buffer $root_net {*}$root_point clock_root_buffer $root_buffer_master]
set driver [$block findInst clock_root_buffer]
$driver setOrient $site_orient
$driver setLocation $site_x $site_y
$driver setPlacementStatus FIRM
set root_box [$driver getBBox]
set root_point [list [expr {([$root_box xMin] + [$root_box xMax]) / 2}] [$root_box yMax]]
stage_log [format "root driver at %.2f %.2f, in its kept site" [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}]]
set core_middle [list [expr {([lindex $core_region 0] + [lindex $core_region 2]) / 2.0}] \
                      [expr {([lindex $core_region 1] + [lindex $core_region 3]) / 2.0}]]
set root_net [trunk_path $root_net $root_point $core_middle $trunk_step]
lassign [clone_gates $sinks] planned gates
set taps [grow_htree $root_net $core_region 0 $planned]
set tap_nets [lmap tap $taps {lindex $tap 0}]
stage_log "trunk of [llength $trunk_cells] buffers, [llength $tap_nets] leaf taps"
set leaf_drivers [connect_taps $taps]
set leaf_cells $gates
lappend trunk_cells {*}$gates
stage_log "[llength [lsearch -all -inline -not -glob [lmap gate $gates {$gate getName}] *_copy_*]] clock gates, [llength $gates] with their copies"

# The trunk runs on met3 and met4 at twice their width and spacing.
create_ndr -name clock_trunk -width $trunk_ndr_width -spacing $trunk_ndr_spacing
foreach net $trunk_nets {
    if {$net ni $tap_nets} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

set leaf_count 0
foreach item $leaf_drivers {
    build_leaves {*}$item
}
# Gates over the slew limit at the first look get smaller clusters, before
# the taps are shared out.
set_propagated_clock [all_clocks]
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set added [split_gates $gates]
    if {![llength $added]} {
        break
    }
    lappend gates {*}$added
    lappend leaf_cells {*}$added
    lappend trunk_cells {*}$added
    stage_log "[llength $added] clock gates over the slew limit split in two"
}
set tap_nets [split_taps $tap_nets]
size_taps $tap_nets
stage_log "$leaf_count leaves on plain registers, [llength $tap_nets] taps"

# The gates' copies hang on the gates' enable nets, which now reach across
# the die.
repair_design
set_placement_padding -masters $padding_masters -left 1 -right 1
detailed_placement

# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

set spread [balance_leaves $leaf_cells $balance_rounds $balance_band]
stage_log [format "leaf arrivals within %.3f ns" $spread]
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
estimate_parasitics -placement
log_tree_estimate "clock tree estimate" $leaf_cells
report_setup "clock tree"

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_setup "timing repair"
report_hold "timing repair"
log_tree_estimate "clock tree after repair" $leaf_cells
report_utilization "clock tree"

save_stage 4_cts
