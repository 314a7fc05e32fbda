# ----------------------------------------------------------------------------
# leaf_gates.tcl : lagging small clock gate leaves made larger
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set leaf_large [[ord::get_db] findMaster $leaf_large_master]

set names {}
set channel [open $build_dir/5_route.leaf_edges.txt r]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lappend names [lindex $line 0]
}
close $channel

# Only the resized leaves move in legalization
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
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $leaf_small_master} {
        error "no $leaf_small_master leaf $name"
    }
    if {![$inst swapMaster $leaf_large]} {
        error "$name could not take $leaf_large_master"
    }
    $inst setPlacementStatus PLACED
}
set_placement_padding -masters $padding_masters -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Every net on a resized or moved cell is routed again
set nets {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $names || [dict get $before [$inst getName]] ne [$inst getLocation]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
stage_log "[llength $names] $leaf_small_master leaves made $leaf_large_master, [dict size $nets] nets routed again"
