# ----------------------------------------------------------------------------
# clock_stages.tcl : edge arrivals through each stage of the clock tree
# ----------------------------------------------------------------------------

# For the stages from the source port to one register clock pin, gives the
# late arrivals of both edges at each stage's input and output, and the high
# phase of core_clk there (inversions undone). A stage shrinks the duty error
# where its output's phase is nearer half a period than its input's.

source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
    puts "FAIL: $message"
    puts "clock stages: FAIL"
    exit 1
}

foreach variable {STAGES_CORNER STAGES_DEF STAGES_SPEF STAGES_SDC STAGES_SINKS FLOW_VIEWS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set corner $::env(STAGES_CORNER)
if {![dict exists $view_corners $corner]} {
    fail "no corner $corner"
}
foreach path [list $::env(STAGES_DEF) $::env(STAGES_SPEF) $::env(STAGES_SDC)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $::env(FLOW_VIEWS)/$master.lef
}
read_def $::env(STAGES_DEF)
read_liberty $cell_lib_dir/[dict get $view_corners $corner]
foreach master $sram_masters {
    read_liberty $::env(FLOW_VIEWS)/${master}_TT_1p8V_25C.lib
}
set ::clock_tree_built 1
read_sdc $::env(STAGES_SDC)
set_propagated_clock [all_clocks]
source $layer_rc_script
read_spef $::env(STAGES_SPEF)
sta::worst_slack_cmd max
set period [get_property [get_clocks sys_clk] period]
set half [expr {$period / 2.0}]

# late rise and fall arrivals at a pin, ns
proc arrivals {pin_name} {
    set pin [get_pins $pin_name]
    if {$pin eq ""} {
        fail "no pin $pin_name"
    }
    set vertex [lindex [$pin vertices] 0]
    set result {}
    foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
        if {$path eq "NULL"} {
            fail "no $edge arrival at $pin_name"
        }
        lappend result [expr {[$path arrival] * 1e9}]
    }
    return $result
}

# high phase of core_clk at a pin behind the given number of inversions
proc core_high {pin_name inverted} {
    global period
    lassign [arrivals $pin_name] rise fall
    set high [expr {fmod($fall - $rise, $period)}]
    if {$high < 0} {
        set high [expr {$high + $period}]
    }
    if {$inverted % 2} {
        set high [expr {$period - $high}]
    }
    return $high
}

# Stages from a clock pin back to the port, through buffers, inverters and
# clock gates
proc stages_to {sink} {
    set block [ord::get_db_block]
    set inst_name [file dirname $sink]
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
        fail "no instance $inst_name"
    }
    set iterm [$inst findITerm [file tail $sink]]
    set chain {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(inv|clkinv|buf|clkbuf|dlygate|clkdlybuf)\w*_\d+$} $master]} {
            set input A
        } elseif {[regexp {__(s?dlclkp)_} $master]} {
            set input CLK
        } elseif {[regexp {__nand3_} $master]} {
            set input A
            foreach pin {A B C} {
                set net [[$inst findITerm $pin] getNet]
                if {[string match *sys* [$net getName]]} {
                    set input $pin
                }
            }
        } else {
            break
        }
        set chain [linsert $chain 0 [list [$inst getName] $master $input [[$driver getMTerm] getName]]]
        set iterm [$inst findITerm $input]
    }
    return $chain
}

foreach sink $::env(STAGES_SINKS) {
    set chain [stages_to $sink]
    if {![llength $chain]} {
        fail "no clock stages ahead of $sink"
    }
    # inversions from the port up to each stage's input
    set inverted 0
    foreach stage $chain {
        lassign $stage name master input output
        if {[regexp {__(inv|clkinv|nand3)} $master]} {
            incr inverted
        }
    }
    set total $inverted
    set inverted 0
    puts [format "%s %s: %d stages, %d inversions" $corner $sink [llength $chain] $total]
    foreach stage $chain {
        lassign $stage name master input output
        # the source gate's clock pin stands on the port, an ideal edge
        if {$stage eq [lindex $chain 0] && [regexp {__dlclkp_} $master]} {
            set in_high $half
        } else {
            set in_high [core_high $name/$input $inverted]
        }
        if {[regexp {__(inv|clkinv|nand3)} $master]} {
            incr inverted
        }
        set out_high [core_high $name/$output $inverted]
        lassign [arrivals $name/$output] rise fall
        set error_in  [expr {abs($in_high - $half)}]
        set error_out [expr {abs($out_high - $half)}]
        puts [format "stage %s %-50s %-32s in %.4f out %.4f change %+7.1f ps %s, output rise %.3f fall %.3f" \
            $corner $name [string map {sky130_fd_sc_hd__ ""} $master] $in_high $out_high \
            [expr {($out_high - $in_high) * 1000.0}] [expr {$error_out < $error_in ? "shrinks" : "grows"}] $rise $fall]
    }
    set last [core_high $sink $inverted]
    puts [format "stage %s %-50s %-32s at the pin %.4f, shortest phase %.4f" $corner $sink register $last [expr {min($last, $period - $last)}]]
}
# Every stage of the tree behind the combiner, by kind and cell: the change
# in the high phase of core_clk from its input to its output
if {[info exists ::env(STAGES_SUMMARY)] && $::env(STAGES_SUMMARY) eq "1"} {
    set block [ord::get_db_block]
    set combiner [$block findInst $clock_root_combiner]
    set frontier [list [list [[$combiner findITerm Y] getNet] 0]]
    array set changes {}
    while {[llength $frontier]} {
        lassign [lindex $frontier 0] net inverted
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set name [string map {\\ ""} [$inst getName]]
            if {[regexp {__(s?dlclkp)_} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set input CLK
                set output GCLK
            } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)\w*_\d+$} $master]} {
                set input A
                set output [expr {[string match *inv* $master] ? "Y" : "X"}]
            } else {
                continue
            }
            set next [$inst findITerm $output]
            if {$next eq "NULL" || [$next getNet] eq "NULL"} {
                continue
            }
            set out_inverted [expr {$inverted + [string match *inv* $master]}]
            set change [expr {([core_high $name/$output $out_inverted] - [core_high $name/$input $inverted]) * 1000.0}]
            switch -glob -- $name {
                clock_root_buffer { set kind "root driver" }
                clock_trunk_*     { set kind "branch" }
                clock_tap_*       { set kind "tap" }
                clock_delay_*     { set kind "balancing" }
                default           { set kind [expr {[string match *sdlclkp* $master] ? "leaf gate" : "other"}] }
            }
            lappend changes($kind,[string map {sky130_fd_sc_hd__ ""} $master]) $change
            lappend frontier [list [$next getNet] $out_inverted]
        }
    }
    foreach key [lsort [array names changes]] {
        lassign [split $key ,] kind master
        set values $changes($key)
        set total 0.0
        foreach value $values {
            set total [expr {$total + $value}]
        }
        puts [format "kind %s %-12s %-18s %5d stages, change mean %+6.1f min %+6.1f max %+6.1f ps" $corner $kind $master \
            [llength $values] [expr {$total / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}
puts "clock stages: pass"
