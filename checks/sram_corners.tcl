# ----------------------------------------------------------------------------
# sram_corners.tcl : SRAM path slack under corner-scaled macro derates
# ----------------------------------------------------------------------------

# The corner's ratio replaces the locked derate on the SRAM cells only, and
# scales their setup and hold checks as well. The standard cells keep the
# constraints' derates throughout.

source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
    puts "FAIL: $message"
    puts "sram corners: FAIL"
    exit 1
}

foreach name {FLOW_VIEWS SRAM_DEF SRAM_SPEF SRAM_SDC SRAM_MODE SRAM_CORNER SRAM_RATIO SRAM_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode   $::env(SRAM_MODE)
set corner $::env(SRAM_CORNER)
set ratio  $::env(SRAM_RATIO)
set out    $::env(SRAM_OUT)
if {![dict exists $corners $corner]} {
    fail "no corner $corner in the settings ([dict keys $corners])"
}
if {![string is double -strict $ratio] || $ratio <= 0} {
    fail "cell delay ratio '$ratio' is not a positive number"
}
foreach file [list $::env(SRAM_DEF) $::env(SRAM_SPEF) $::env(SRAM_SDC)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
file mkdir $out

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $::env(FLOW_VIEWS)/$master.lef
}
read_def $::env(SRAM_DEF)
read_liberty $cell_lib_dir/[dict get $corners $corner]
foreach master $sram_masters {
    read_liberty $::env(FLOW_VIEWS)/${master}_TT_1p8V_25C.lib
}
read_spef $::env(SRAM_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SRAM_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ns -capacitance pF

# ----------------------------------------------------------------------------
# SRAM pins
# ----------------------------------------------------------------------------

set sram_lib_cells [get_lib_cells [lmap master $sram_masters { string cat */ $master }]]
set srams [get_cells -filter "ref_name =~ sky130_sram_*" *]
if {[llength $srams] != [llength $macro_places]} {
    fail "[llength $srams] SRAM instances, the floorplan places [llength $macro_places]"
}
set sram_inputs {}
set sram_outputs {}
foreach pin [get_pins -of_objects $srams] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {$direction eq "input" && ![regexp {/clk[01]$} $name]} {
        lappend sram_inputs $pin
    } elseif {$direction eq "output"} {
        lappend sram_outputs $pin
    }
}
puts "sram pins: [llength $srams] macros, [llength $sram_inputs] inputs, [llength $sram_outputs] outputs"

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# worst path end of one side (setup or hold) and direction (into, out)
proc worst_end {side direction} {
    set delay [expr {$side eq "setup" ? "max" : "min"}]
    if {$direction eq "into"} {
        set ends [find_timing_paths -path_delay $delay -to $::sram_inputs -group_path_count 1 -sort_by_slack]
    } else {
        set ends [find_timing_paths -path_delay $delay -through $::sram_outputs -group_path_count 1 -sort_by_slack]
    }
    return [lindex $ends 0]
}

# Standard cells on the data part of the worst setup path through each
# SRAM pin, by master, the capturing register left out. A path lists its
# pins from the end back to the launching register. Each search frees the
# path ends of the one before, so each list is read before the next search.
proc path_cells {} {
    set counts {}
    set total 0
    foreach direction {into out} {
        if {$direction eq "into"} {
            set ends [find_timing_paths -path_delay max -to $::sram_inputs -group_path_count 2000 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -path_delay max -through $::sram_outputs -group_path_count 2000 -endpoint_path_count 1]
        }
        incr total [llength $ends]
        foreach end $ends {
            set seen {}
            set start [get_full_name [get_property $end startpoint]]
            foreach path_pin [lrange [[$end path] pins] 1 end] {
                set instance [$path_pin instance]
                if {![dict exists $seen $instance]} {
                    dict set seen $instance 1
                    set master [get_property $instance ref_name]
                    if {[string match sky130_fd_sc_hd__* $master]} {
                        dict incr counts [string map {sky130_fd_sc_hd__ ""} $master]
                    }
                }
                if {[get_full_name $path_pin] eq $start} {
                    break
                }
            }
        }
    }
    return [list $total $counts]
}

# setup at the slow corner, hold at the fast one
set side [expr {$corner eq "slow" ? "setup" : "hold"}]

proc record {variant} {
    foreach direction {into out} {
        set end [worst_end $::side $direction]
        if {$end eq ""} {
            puts "FAIL: $::mode $::corner $variant: no $::side path $direction an SRAM"
            incr ::failures
            continue
        }
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        puts [format "sram: %s %s %s %s %s %.4f %s %s" $::mode $::corner $variant $::side $direction $slack $start $finish]
        set delay [expr {$::side eq "setup" ? "max" : "min"}]
        set report [file join $::out $::mode.$::corner.$variant.$::side.$direction.rpt]
        if {$direction eq "into"} {
            report_checks -path_delay $delay -to [get_property $end endpoint] -digits 4 -fields {slew cap} > $report
        } else {
            report_checks -path_delay $delay -through $::sram_outputs -to [get_property $end endpoint] \
                -digits 4 -fields {slew cap} > $report
        }
    }
}

set failures 0
puts [format "worst slack overall: setup %.4f hold %.4f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# derates as the constraints set them
record locked

# macro delays and checks scaled by the ratio alone
set_timing_derate -early $ratio -cell_delay $sram_lib_cells
set_timing_derate -late  $ratio -cell_delay $sram_lib_cells
set_timing_derate -early $ratio -cell_check $sram_lib_cells
set_timing_derate -late  $ratio -cell_check $sram_lib_cells
record ratio

# the ratio with the standard cells' 5% on-chip variation on the delays
set_timing_derate -early [expr {$ratio * 0.95}] -cell_delay $sram_lib_cells
set_timing_derate -late  [expr {$ratio * 1.05}] -cell_delay $sram_lib_cells
record ratio_ocv

if {$corner eq "slow"} {
    lassign [path_cells] path_count counts
    puts "path cells: $path_count paths"
    foreach master [lsort [dict keys $counts]] {
        puts [format "path cell: %s %d" $master [dict get $counts $master]]
    }
}

if {$failures} {
    puts "sram corners: FAIL"
    exit 1
}
puts "sram corners: done"
