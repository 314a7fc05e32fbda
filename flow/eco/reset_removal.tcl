# ----------------------------------------------------------------------------
# reset_removal.tcl : delay ahead of the core reset synchronizer
# ----------------------------------------------------------------------------

# In shift rst_n is a scan_clk input that may change at the clock edge, and
# its release reaches the core reset synchronizer through the input buffer
# alone, under the flops' removal time. Each synchronizer reset pin gets a
# chain of delay cells of its own, beside the flop.

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $reset_delay_master]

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
set nets {}
foreach inst [$block getInsts] {
    if {![string match $reset_delay_pattern [plain_name $inst]]} {
        continue
    }
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL"} {
        continue
    }
    if {[$pin getNet] eq "NULL"} {
        error "[plain_name $inst] has an open reset pin"
    }
    set net [$pin getNet]
    dict set nets [$net getName] $net
    lassign [$inst getLocation] x y
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $pin disconnect
    for {set stage 1} {$stage <= $reset_delay_count} {incr stage} {
        set name reset_delay_[llength $added]
        set cell [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_out]
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $output
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend added $name
        dict set nets [$output getName] $output
        set net $output
    }
    $pin connect $net
    $inst setDoNotTouch $kept
}
if {![llength $added]} {
    error "no reset synchronizer matches $reset_delay_pattern"
}

set_placement_padding -masters $padding_masters -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Every net on a new or moved cell is routed again
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name in $added || [dict get $before $name] ne [$inst getLocation]} {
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
stage_log "[llength $added] $reset_delay_master cells ahead of the reset pins of $reset_delay_pattern, [dict size $nets] nets routed again"
