# ----------------------------------------------------------------------------
# clock_latency.tcl : insertion delay and core skew by mode and corner
# ----------------------------------------------------------------------------

# Insertion delay is the late arrival of the rising edge at each register and
# SRAM clock pin, from the mode's source clock port, with the constraints'
# derates. Skew is the spread of those late arrivals over the sinks behind
# the clock root's OR gate (core_clk), at one corner at a time.

source [file join [file dirname [info script]] .. flow settings.tcl]

# mode, source clock port, constraints
set modes {
    mode_a  {sys_clk  MODE_A_SDC}
    mode_b  {vid_clk  MODE_B_SDC}
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $::env(FLOW_VIEWS)/$master.lef
}
read_def $::env(CLOCK_DEF)

# one mode and one corner a session, as sign-off times them
set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
if {![dict exists $modes $mode] || ![dict exists $corners $corner]} {
    puts "FAIL: give a mode ([dict keys $modes]) and a corner ([dict keys $corners])"
    exit 1
}
read_liberty $cell_lib_dir/[dict get $corners $corner]
foreach master $sram_masters {
    read_liberty $::env(FLOW_VIEWS)/${master}_TT_1p8V_25C.lib
}

# ----------------------------------------------------------------------------
# Sinks of core_clk
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set root ""
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match $clock_root_pattern $name] && [string match *__or* [[$inst getMaster] getName]]} {
        set root $inst
    }
}
if {$root eq ""} {
    puts "FAIL: no OR gate in the clock root"
    exit 1
}

# forward through buffers, inverters and clock gates to the clock pins;
# antenna diodes on the clock nets are no sinks
set core_sinks {}
set frontier {}
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
        lappend frontier [$iterm getNet]
    }
}
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {__(s?dlclkp)_} $master] && $pin eq "CLK"} {
            lappend frontier [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)\w*_\d+$} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend frontier [$out getNet]
                }
            }
        } elseif {![string match *__diode_* $master]} {
            lappend core_sinks "[string map {\\ ""} [$inst getName]]/$pin"
        }
    }
}
puts "core_clk: [llength $core_sinks] sinks"

# ----------------------------------------------------------------------------
# Latency by mode and corner
# ----------------------------------------------------------------------------

set failures 0
set clock_port [lindex [dict get $modes $mode] 0]
set sdc_variable [lindex [dict get $modes $mode] 1]
set ::clock_tree_built 1
read_sdc $::env($sdc_variable)
set_propagated_clock [all_clocks]
source $layer_rc_script
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
sta::worst_slack_cmd max

# registers and SRAMs clocked from the source port, the clock root's too
array set is_core {}
foreach name $core_sinks {
    set is_core($name) 1
}
set all_sinks $core_sinks
foreach pin [all_registers -clock $clock_port -clock_pins] {
    set name [get_full_name $pin]
    if {![info exists is_core($name)]} {
        lappend all_sinks $name
    }
}

# Inverters between the port and a clock pin, counted back through
# buffers, inverters and clock gates; a register whose active edge comes
# from the port's falling edge is timed from that edge.
proc inversions {sink_name} {
    set block [ord::get_db_block]
    set inst_name [file dirname $sink_name]
    set pin_name [file tail $sink_name]
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $inst_name]
    }
    set iterm [$inst findITerm $pin_name]
    set count 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(inv|clkinv)\w*_\d+$} $master]} {
            incr count
            set iterm [$inst findITerm A]
        } elseif {[regexp {__(buf|clkbuf|dlygate|clkdlybuf)\w*_\d+$} $master]} {
            set iterm [$inst findITerm A]
        } elseif {[regexp {__(s?dlclkp)_} $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            break
        }
    }
    return $count
}

set latest {}
set core {}
set half_period [expr {[get_property [get_clocks $clock_port] period] / 2.0}]
foreach name $all_sinks {
    set pin [get_pins $name]
    set vertex [lindex [$pin vertices] 0]
    set edge rise
    if {[string match *CLK_N $name]} {
        set edge fall
    }
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
    if {$path eq "NULL"} {
        puts "  $mode $corner: no clock arrival at $name"
        incr failures
        continue
    }
    set arrival [expr {[$path arrival] * 1e9}]
    if {($edge eq "fall") != ([inversions [string map {\\ ""} $name]] % 2)} {
        set arrival [expr {$arrival - $half_period}]
    }
    lappend latest [list $arrival $name]
    if {[info exists is_core($name)]} {
        lappend core [list $arrival $name]
    }
}
set latest [lsort -real -index 0 $latest]
set core [lsort -real -index 0 $core]
lassign [lindex $latest end] insertion worst
set skew [expr {[lindex $core end 0] - [lindex $core 0 0]}]
set verdict_insertion [expr {$insertion <= $insertion_limit ? "pass" : "FAIL"}]
set verdict_skew [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
puts [format "%s %s: insertion %.3f ns at %s (limit %.1f) %s" $mode $corner $insertion $worst $insertion_limit $verdict_insertion]
puts [format "%s %s: core_clk skew %.3f ns, %.3f ns at %s to %.3f ns, over %d sinks (limit %.1f) %s" $mode $corner \
    $skew [lindex $core 0 0] [lindex $core 0 1] [lindex $core end 0] [llength $core] $skew_limit $verdict_skew]
if {$verdict_insertion ne "pass" || $verdict_skew ne "pass"} {
    incr failures
}

puts "parasitics $parasitics"
if {$failures} {
    puts "clock latency: FAIL"
    exit 1
}
puts "clock latency: pass"
