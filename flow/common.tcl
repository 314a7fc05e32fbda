# ----------------------------------------------------------------------------
# common.tcl : reading and saving the design between stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set build_dir   $::env(FLOW_BUILD)
set views_dir   $::env(FLOW_VIEWS)
set netlist     $::env(FLOW_NETLIST)
set sdc_file    $::env(FLOW_SDC)

# Steps that only the place-and-route tool has stand in an optional hook
# file; a stage calls run_hook at fixed points, which do nothing without it.
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

proc run_hook {point} {
    if {[llength [info commands hook_$point]]} {
        hook_$point
    }
}

proc stage_log {text} {
    puts "flow: $text"
}

proc read_views {} {
    global tech_lef cell_lef sram_masters views_dir
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $views_dir/$master.lef
    }
}

proc read_timing_views {} {
    global corners cell_lib_dir sram_masters views_dir
    define_corners {*}[dict keys $corners]
    dict for {corner library} $corners {
        read_liberty -corner $corner $cell_lib_dir/$library
        foreach master $sram_masters {
            read_liberty -corner $corner $views_dir/${master}_TT_1p8V_25C.lib
        }
    }
}

# Estimates follow the slow corner's RC rules, which sign-off extracts with.
proc read_constraints {} {
    global sdc_file layer_rc_script dont_use_cells rc_rules_dir corner_rc_rules
    read_sdc $sdc_file
    source $layer_rc_script
    set_extraction_rules_file $rc_rules_dir/[dict get $corner_rc_rules slow]
    set_dont_use $dont_use_cells
}

proc open_stage {name {tree_built 0}} {
    global build_dir
    read_views
    read_timing_views
    read_db $build_dir/$name.odb
    set ::clock_tree_built $tree_built
    read_constraints
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc save_stage {name} {
    global build_dir
    write_db  $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# microns to database units
proc um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# unescaped instance name, as the netlist writes it
proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc find_instance {pattern master} {
    set block [ord::get_db_block]
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    return $found
}

proc report_setup {title} {
    stage_log "$title: setup WNS [format %.3f [worst_slack -max]] ns, TNS [format %.3f [total_negative_slack -max]] ns"
}

proc report_hold {title} {
    stage_log "$title: hold WNS [format %.3f [worst_slack -min]] ns, TNS [format %.3f [total_negative_slack -min]] ns"
}

proc report_utilization {title} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * 1.0 * [$core dy]}]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * 1.0 * [$master getHeight]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![$master isFiller]} {
            set cells [expr {$cells + $area}]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set scale [expr {1.0 / $dbu / $dbu}]
    if {$core_area == 0} {
        stage_log [format "%s: cells %.0f um2, macros %.0f um2" $title [expr {$cells * $scale}] [expr {$macros * $scale}]]
        return
    }
    stage_log [format "%s: cells %.0f um2, macros %.0f um2, utilization %.1f%%" $title \
        [expr {$cells * $scale}] [expr {$macros * $scale}] [expr {100.0 * ($cells + $macros) / $core_area}]]
}

# Splits located items {object x y} into count groups of equal size, each cut
# across the longer side of the group's box.
proc split_groups {items count} {
    if {$count == 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set items [lsort -integer -index $axis $items]
    set low_count [expr {$count / 2}]
    set cut [expr {round([llength $items] * double($low_count) / $count)}]
    concat [split_groups [lrange $items 0 $cut-1] $low_count] \
           [split_groups [lrange $items $cut end] [expr {$count - $low_count}]]
}
