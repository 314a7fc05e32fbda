# ----------------------------------------------------------------------------
# root_driver_move.tcl : root driver moved beside the combiner
# ----------------------------------------------------------------------------

# Moves the clock tree's root driver to the row beside the combiner on a
# routed database, legalizes the cells it displaces, and routes again every
# net whose pins moved, so that the driver's two nets take new wires. Writes
# 6_eco of the same build folder, for the final stage and extraction.

source [file join [file dirname [info script]] .. flow common.tcl]

set_thread_count $route_thread_count
open_stage 5_route 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set driver   [$block findInst clock_root_buffer]
set combiner [$block findInst u_clock_root.u_clock_nand]
if {$driver eq "NULL" || $combiner eq "NULL"} {
    error "no root driver or combiner in the database"
}

# Old places of every movable cell
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

# The row above the combiner, from its west edge. Root registers placed
# there give way and are legalized like any other cell.
set box    [$combiner getBBox]
set width  [[$driver getMaster] getWidth]
set height [[$driver getMaster] getHeight]
set x      [$box xMin]
set y      [$box yMax]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
        set orient [$row getOrient]
    }
}
foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {$inst ne $driver && [$other xMin] < $x + $width && [$other xMax] > $x && [$other yMin] < $y + $height && [$other yMax] > $y} {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            error "a tap cell stands at the driver's new place"
        }
        stage_log "[$inst getName] gives way"
        $inst setPlacementStatus PLACED
    }
}
set old [$driver getLocation]
$driver setPlacementStatus PLACED
$driver setOrient $orient
$driver setLocation $x $y
$driver setPlacementStatus FIRM
stage_log [format "root driver from %.2f %.2f to %.2f %.2f" [expr {[lindex $old 0] / 1000.0}] [expr {[lindex $old 1] / 1000.0}] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]

set_placement_padding -masters $padding_masters -left 1 -right 1
global_route -start_incremental
detailed_placement
check_placement

# Nets of every cell that moved lose their wires
set nets {}
foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] ne [$inst getLocation]} {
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
stage_log "[dict size $nets] nets routed again"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
save_stage 6_eco
