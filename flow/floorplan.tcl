# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, taps, power grid, clock root
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set_thread_count $thread_count
read_views
read_timing_views
read_verilog $netlist
link_design $design_name
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
report_utilization "netlist"

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
source $track_script

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

foreach place $macro_places {
    lassign $place pattern master x y orient
    set found [find_instance $pattern $master]
    if {[llength $found] != 1} {
        error "macro $pattern ($master): [llength $found] instances match"
    }
    set inst [lindex $found 0]
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [um $macro_halo] [um $macro_halo] [um $macro_halo] [um $macro_halo]
    set box [$inst getBBox]
    set top [expr {[$box yMax] / double($dbu)}]
    set lift [expr {fmod($top, $macro_grid_pitch)}]
    stage_log [format "macro %-46s %s at %8.2f %8.2f, top %8.2f (%.2f above the grid)" \
        [plain_name $inst] $orient $x $y $top $lift]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[$inst getPlacementStatus] ne "FIRM"} {
            error "macro [plain_name $inst] has no place in the table"
        }
        lappend macros $inst
    }
}

# Channels between facing macro edges. Each gets a soft blockage so that
# global placement keeps logic out of it; buffers may still go there.
set channel_count 0
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set y_low  [expr {max([$a yMin], [$b yMin])}]
        set y_high [expr {min([$a yMax], [$b yMax])}]
        set x_low  [expr {max([$a xMin], [$b xMin])}]
        set x_high [expr {min([$a xMax], [$b xMax])}]
        set gap_x  [expr {[$b xMin] - [$a xMax]}]
        set gap_y  [expr {[$b yMin] - [$a yMax]}]
        set region {}
        if {$y_high > $y_low && $gap_x > 0} {
            set gap $gap_x
            set region [list [$a xMax] $y_low [$b xMin] $y_high]
        } elseif {$x_high > $x_low && $gap_y > 0} {
            set gap $gap_y
            set region [list $x_low [$a yMax] $x_high [$b yMin]]
        }
        if {$region eq ""} {
            continue
        }
        if {$gap < [um $macro_min_channel]} {
            error "channel of [expr {$gap / double($dbu)}] um between [plain_name $first] and [plain_name $second]"
        }
        if {$gap <= [um $channel_block_width]} {
            set blockage [odb::dbBlockage_create $block {*}$region]
            $blockage setSoft
            incr channel_count
        }
    }
}
stage_log "$channel_count channels between macros blocked for placement"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo \
    -row_min_width  $row_min_width

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# ports that match a pattern, buses in bit order
proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[string match $pattern $name]} {
            set index 0
            regexp {\[(\d+)\]$} $name -> index
            regsub {\[\d+\]$} $name "" base
            lappend found [list $base $index $name]
        }
    }
    set names {}
    foreach item [lsort -index 1 -integer [lsort -index 0 $found]] {
        lappend names [lindex $item 2]
    }
    return $names
}

lassign $die_area die_x0 die_y0 die_x1 die_y1
set placed_ports {}
foreach group $pin_groups {
    lassign $group edge from to patterns
    set names {}
    foreach pattern $patterns {
        foreach name [ports_matching $pattern] {
            if {$name ni $names && $name ni $placed_ports} {
                lappend names $name
            }
        }
    }
    set count [llength $names]
    set step [expr {($to - $from) / double(max($count - 1, 1))}]
    set position $from
    foreach name $names {
        switch $edge {
            west  { set layer $pin_layer_horizontal; set location [list $die_x0 $position] }
            east  { set layer $pin_layer_horizontal; set location [list $die_x1 $position] }
            south { set layer $pin_layer_vertical;   set location [list $position $die_y0] }
            north { set layer $pin_layer_vertical;   set location [list $position $die_y1] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend placed_ports $name
        set position [expr {$position + $step}]
    }
    stage_log [format "%-5s %3d pins from %.0f to %.0f um, pitch %.2f um" $edge $count $from $to $step]
}
foreach name [ports_matching *] {
    if {$name ni $placed_ports} {
        error "port $name belongs to no pin group"
    }
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $power_net  -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe  -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe  -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe  -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# The SRAMs bring their supplies up on met4 rings; the met5 straps that
# cross them connect there.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
    -halo $sram_grid_halo -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# Feed points: a pin at each end of every met5 strap on the west and east
# edges, so the supplies enter exactly where the parent grid meets them.
set met5 [[$block getTech] findLayer met5]
set half [um [expr {$supply_pin_size / 2.0}]]
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    set feeds 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $met5 || [$box isVia]} {
                continue
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach x_edge [list [$box xMin] [$box xMax]] {
                if {$x_edge != [um $die_x0] && $x_edge != [um $die_x1]} {
                    continue
                }
                set x_inner [expr {$x_edge == [um $die_x0] ? $x_edge + 2 * $half : $x_edge - 2 * $half}]
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met5 [expr {min($x_edge, $x_inner)}] [$box yMin] \
                    [expr {max($x_edge, $x_inner)}] [$box yMax]
                $bpin setPlacementStatus FIRM
                incr feeds
            }
        }
    }
    stage_log "$net_name: $feeds feed points on met5"
}

# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------

# The root's cells fill the rows above the clock pins, nearest first, and
# stay fixed from here on.
set clock_pins {}
foreach name $clock_ports {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    lappend clock_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_distance {x y} {
    global clock_pins
    set best 1e12
    foreach pin $clock_pins {
        lassign $pin px py
        set best [expr {min($best, hypot($x - $px, $y - $py))}]
    }
    return $best
}

# cell driving an input pin of an instance
proc input_driver {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# gates first, then the input stages and the combiner, then the registers
set root_cells {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[string match $clock_root_pattern $name]} {
        set master [[$inst getMaster] getName]
        set combiner [expr {$name eq $clock_root_combiner || [string match *clkinv* $master]}]
        set rank [expr {[string match *dlclkp* $master] ? 0 : ($combiner ? 1 : 2)}]
        lappend root_cells [list $rank $name $inst]
    }
}
set root_cells [lsort -index 1 $root_cells]
set root_cells [lsort -integer -index 0 $root_cells]

set reach [um $clock_root_reach]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] - [lindex [lindex $clock_pins 0] 1] < $reach} {
        lappend rows $row
    }
}

# cells already standing near the pins: taps
set window [list [expr {[lindex [lindex $clock_pins 0] 0] - 2 * $reach}] [expr {[lindex [lindex $clock_pins end] 0] + 2 * $reach}]]
set taken {}
foreach other [$block getInsts] {
    if {![$other isPlaced] || [[$other getMaster] isBlock]} {
        continue
    }
    set box [$other getBBox]
    if {[$box yMin] < 2 * $reach && [$box xMax] > [lindex $window 0] && [$box xMin] < [lindex $window 1]} {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc site_free {x y width height} {
    global taken
    foreach span $taken {
        lassign $span x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
            return 0
        }
    }
    return 1
}

# The tree step makes the root driver, in a site kept here beside the
# combiner by a hard blockage and filled before any legalization. Placed
# later, the driver was legalized 91 um away, and the combiner's falling
# edge into that wire came late at ss.
proc reserve_driver_site {} {
    global block rows taken root_buffer_master clock_root_combiner dbu
    set master   [[ord::get_db] findMaster $root_buffer_master]
    set width    [$master getWidth]
    set height   [$master getHeight]
    set combiner [$block findInst $clock_root_combiner]
    set box      [$combiner getBBox]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set best {}
    foreach row $rows {
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set y [$row_box yMin]
        if {$y == [$box yMin]} {
            set starts [list [$box xMax] [expr {[$box xMin] - $width}]]
        } elseif {$y == [$box yMax] || $y + $height == [$box yMin]} {
            set starts {}
            for {set x [expr {[$box xMin] - $width + $site}]} {$x < [$box xMax]} {incr x $site} {
                lappend starts $x
            }
        } else {
            continue
        }
        foreach x $starts {
            set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
            if {$x < [$row_box xMin] || $x + $width > [$row_box xMax] || ![site_free $x $y $width $height]} {
                continue
            }
            set distance [expr {hypot($x + $width / 2.0 - $middle_x, $y + $height / 2.0 - $middle_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y [$row getOrient]]
            }
        }
    }
    if {$best eq ""} {
        error "no free site abutting the combiner for the root driver"
    }
    lassign $best distance x y orient
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    odb::dbBlockage_create $block $x $y [expr {$x + $width}] [expr {$y + $height}]
    odb::dbStringProperty_create $block clock_root_driver_site "$x $y $orient"
    stage_log [format "clock root driver site at %8.2f %7.2f %s, abutting the combiner" \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
}

set driver_site 0
foreach item $root_cells {
    if {[lindex $item 0] == 2 && !$driver_site} {
        reserve_driver_site
        set driver_site 1
    }
    set inst [lindex $item 2]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]

    # An input stage stands beside its gate and the combiner beside the
    # stage on A (sys_clk's), so that the sys_clk path's wires stay short;
    # every other root cell stands nearest the clock pins.
    set targets $clock_pins
    if {[lindex $item 0] == 1} {
        set source [input_driver $inst A]
        if {$source eq ""} {
            error "[plain_name $inst] has no driver on A"
        }
        set source_box [$source getBBox]
        set targets [list [list [expr {([$source_box xMin] + [$source_box xMax]) / 2}] \
                                [expr {([$source_box yMin] + [$source_box yMax]) / 2}]]]
    }

    set best {}
    foreach row $rows {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set y [$box yMin]
        foreach pin $targets {
            set start [expr {[$box xMin] + (([lindex $pin 0] - $width / 2 - [$box xMin]) / $site) * $site}]
            set x ""
            for {set k 0} {$k < 400} {incr k} {
                set candidate [expr {$start + ($k % 2 ? 1 : -1) * (($k + 1) / 2) * $site}]
                if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
                    continue
                }
                if {[site_free $candidate $y $width $height]} {
                    set x $candidate
                    break
                }
            }
            if {$x eq ""} {
                continue
            }
            set middle_x [expr {$x + $width / 2.0}]
            set middle_y [expr {$y + $height / 2.0}]
            set distance 1e12
            foreach target $targets {
                set distance [expr {min($distance, hypot($middle_x - [lindex $target 0], $middle_y - [lindex $target 1]))}]
            }
            if {[pin_distance $middle_x $middle_y] <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $x $y [$row getOrient] [pin_distance $middle_x $middle_y]]
            }
        }
    }
    if {$best eq ""} {
        error "no place within $clock_root_reach um of the clock pins for [plain_name $inst]"
    }
    lassign $best target_distance x y orient distance
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setDoNotTouch 1
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    stage_log [format "clock root %-40s at %8.2f %7.2f, %5.1f um from its pin" \
        [plain_name $inst] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}]]
}
if {!$driver_site} {
    reserve_driver_site
}
foreach item $root_cells {
    [lindex $item 2] setPlacementStatus FIRM
}

report_utilization "floorplan"
save_stage 1_floorplan
