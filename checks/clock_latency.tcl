# ----------------------------------------------------------------------------
# clock_latency.tcl : insertion delay and core skew by mode and corner
# ----------------------------------------------------------------------------

# Insertion delay is the late arrival of the rising edge at each register and
# SRAM clock pin, from the mode's source clock port, with the constraints'
# derates. Skew is the spread of those late arrivals over the sinks behind
# the clock root's combiner (core_clk), at one corner at a time.

source [file join [file dirname [info script]] .. flow settings.tcl]

set session ""
proc fail {message} {
    puts "FAIL: $::session$message"
    puts "clock latency: FAIL"
    exit 1
}

# mode, source clock port, constraints
set modes {
    mode_a  {sys_clk   MODE_A_SDC}
    mode_b  {vid_clk   MODE_B_SDC}
    shift   {scan_clk  SHIFT_SDC}
}
# The insertion limit matches the trees of the neighbouring blocks, which
# meet this one in modes A and B only. Skew binds in every mode.
set insertion_modes {mode_a mode_b}

# The layout's corner dict holds only the corners it repairs timing at, so
# the corners here are those of the hand-off views, typical included.
set clock_corners $view_corners

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach variable {CLOCK_MODE CLOCK_CORNER CLOCK_DEF FLOW_VIEWS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
if {![dict exists $modes $mode] || ![dict exists $clock_corners $corner]} {
    fail "give a mode ([dict keys $modes]) and a corner ([dict keys $clock_corners])"
}
set session "$mode $corner: "
lassign [dict get $modes $mode] clock_port sdc_variable
if {![info exists ::env($sdc_variable)] || ![file readable $::env($sdc_variable)]} {
    fail "no constraints in $sdc_variable"
}
set spef ""
if {[info exists ::env(CLOCK_SPEF)]} {
    set spef $::env(CLOCK_SPEF)
}
set inputs [list $tech_lef $cell_lef $::env(CLOCK_DEF) $cell_lib_dir/[dict get $clock_corners $corner]]
foreach master $sram_masters {
    lappend inputs $::env(FLOW_VIEWS)/$master.lef $::env(FLOW_VIEWS)/${master}_TT_1p8V_25C.lib
}
if {$spef ne ""} {
    lappend inputs $spef
}
foreach path $inputs {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $::env(FLOW_VIEWS)/$master.lef
}
read_def $::env(CLOCK_DEF)

# The SRAMs have a typical view only, which serves every corner.
read_liberty $cell_lib_dir/[dict get $clock_corners $corner]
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
    if {$name eq $clock_root_combiner} {
        set root $inst
    }
}
if {$root eq ""} {
    fail "no combiner $clock_root_combiner in the clock root"
}

# forward through buffers, inverters and clock gates to the clock pins;
# antenna diodes on the clock nets are no sinks. A clock gate's CLK pin is
# kept apart: the registers behind it are the sinks, timed through it.
set core_sinks {}
set core_gates {}
set tree_drivers {}
set frontier {}
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
        lappend frontier [$iterm getNet]
        lappend tree_drivers "[string map {\\ ""} [$root getName]]/[[$iterm getMTerm] getName]"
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
        set next ""
        if {[regexp {__(s?dlclkp)_} $master] && $pin eq "CLK"} {
            set next [$inst findITerm GCLK]
            lappend core_gates "[string map {\\ ""} [$inst getName]]/$pin"
        } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)\w*_\d+$} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set next $out
                }
            }
        } elseif {![string match *__diode_* $master]} {
            lappend core_sinks "[string map {\\ ""} [$inst getName]]/$pin"
        }
        if {$next ne "" && [$next getNet] ne "NULL"} {
            lappend frontier [$next getNet]
            lappend tree_drivers "[string map {\\ ""} [$inst getName]]/[[$next getMTerm] getName]"
        }
    }
}
if {[llength $core_sinks] == 0} {
    fail "no sinks behind [$root getName]"
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env($sdc_variable)
if {[llength [get_clocks -quiet $clock_port]] != 1} {
    fail "$::env($sdc_variable) defines no clock $clock_port"
}
set_propagated_clock [all_clocks]
source $layer_rc_script
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted, $spef"
} elseif {[info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE) eq "1"} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    fail "no parasitics: give CLOCK_SPEF, or CLOCK_ESTIMATE=1 for the placement estimate"
}
sta::worst_slack_cmd max

# A stale or foreign SPEF leaves tree nets without parasitics, which would
# time them as bare pins.
if {$spef ne ""} {
    sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found \d+ unannotated drivers} $report]} {
        fail "no parasitic annotation report"
    }
    array set is_tree_driver {}
    foreach name $tree_drivers {
        set is_tree_driver($name) 1
    }
    set bare {}
    foreach line [split $report "\n"] {
        set name [string map {\\ ""} [string trim $line]]
        if {[info exists is_tree_driver($name)]} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        fail "[llength $bare] clock tree nets have no parasitics in $spef, first at [lindex $bare 0]"
    }
}

# ----------------------------------------------------------------------------
# Late arrivals
# ----------------------------------------------------------------------------

# registers and SRAMs clocked from the source port, the clock root's too;
# all_registers leaves the clock gates out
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
puts [format "core_clk: %d sinks behind %s through %d clock gates, %d more sinks of %s" \
    [llength $core_sinks] [string map {\\ ""} [$root getName]] [llength $core_gates] \
    [expr {[llength $all_sinks] - [llength $core_sinks]}] $clock_port]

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

# Every core sink must see the source clock and no other, since the mode's
# case analysis closes the other two gates.
set failures 0
set latest {}
set core {}
set foreign 0
set half_period [expr {[get_property [get_clocks $clock_port] period] / 2.0}]
foreach name $all_sinks {
    set pin [get_pins $name]
    if {[info exists is_core($name)]} {
        set clocks {}
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_name $clock]
        }
        if {$clocks ne $clock_port} {
            if {$foreign < 5} {
                puts "FAIL: $mode $corner: $name is clocked by {$clocks}, not $clock_port"
            }
            incr foreign
            continue
        }
    }
    set vertex [lindex [$pin vertices] 0]
    set edge rise
    if {[string match *CLK_N $name]} {
        set edge fall
    }
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
    if {$path eq "NULL"} {
        puts "FAIL: $mode $corner: no clock arrival at $name"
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
if {$foreign} {
    puts "FAIL: $mode $corner: $foreign of [llength $core_sinks] core_clk sinks are not clocked by $clock_port alone"
    incr failures
}
if {[llength $core] == 0} {
    fail "no arrival at any core_clk sink"
}

# ----------------------------------------------------------------------------
# Steady phases
# ----------------------------------------------------------------------------

# High phase of a clock pin from the late arrivals of its rising and falling
# edges, folded into one period, so that a pin behind an odd number of
# inverters needs no special case
set period [get_property [get_clocks $clock_port] period]
proc high_phase {pin_name} {
    global period
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set arrivals {}
    foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
        if {$path eq "NULL"} {
            return ""
        }
        lappend arrivals [expr {[$path arrival] * 1e9}]
    }
    lassign $arrivals rise fall
    set high [expr {fmod($fall - $rise, $period)}]
    if {$high < 0} {
        set high [expr {$high + $period}]
    }
    return $high
}

set root_pin [lindex $tree_drivers 0]
set root_high [high_phase $root_pin]
if {$root_high eq ""} {
    fail "no rise and fall arrivals at $root_pin"
}
set root_low [expr {$period - $root_high}]
set shortest $period
set shortest_pin ""
set shortest_kind ""
foreach name $core_sinks {
    set high [high_phase $name]
    if {$high eq ""} {
        puts "FAIL: $mode $corner: no rise and fall arrivals at $name"
        incr failures
        continue
    }
    foreach kind {high low} phase [list $high [expr {$period - $high}]] {
        if {$phase < $shortest} {
            set shortest $phase
            set shortest_pin $name
            set shortest_kind $kind
        }
    }
}

# clock gates behind the root, reported and not judged
set gate_shortest $period
set gate_pin ""
set gate_kind ""
foreach name $core_gates {
    set high [high_phase $name]
    if {$high eq ""} {
        puts "FAIL: $mode $corner: no rise and fall arrivals at $name"
        incr failures
        continue
    }
    foreach kind {high low} phase [list $high [expr {$period - $high}]] {
        if {$phase < $gate_shortest} {
            set gate_shortest $phase
            set gate_pin $name
            set gate_kind $kind
        }
    }
}

set half [expr {$period / 2.0}]
puts [format "%s %s: steady phases at %s: high %.5f ns, low %.5f ns, %.1f%% high" $mode $corner \
    $root_pin $root_high $root_low [expr {100.0 * $root_high / $period}]]
set under [expr {$half - min($root_high, $root_low)}]
puts [format "%s %s: shortest phase at the root's output %.5f ns, %s" $mode $corner \
    [expr {min($root_high, $root_low)}] \
    [expr {$under > 0.0 ? [format "%.5f ns under the half period %.5f ns" $under $half] : [format "at least the half period %.5f ns" $half]}]]
set under [expr {$half - $shortest}]
puts [format "%s %s: shortest phase at a sink %.5f ns (%s) at %s, %s" $mode $corner $shortest $shortest_kind $shortest_pin \
    [expr {$under > 0.0 ? [format "%.5f ns under the half period %.5f ns" $under $half] : [format "at least the half period %.5f ns" $half]}]]
if {$gate_pin ne ""} {
    puts [format "%s %s: clock gates behind the root: %d CLK pins, shortest phase %.5f ns (%s) at %s" $mode $corner \
        [llength $core_gates] $gate_shortest $gate_kind $gate_pin]
} else {
    puts "$mode $corner: clock gates behind the root: none"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set latest [lsort -real -index 0 $latest]
set core [lsort -real -index 0 $core]
lassign [lindex $latest end] insertion insertion_pin
lassign [lindex $core 0] earliest earliest_pin
lassign [lindex $core end] last last_pin
set total 0.0
foreach entry $core {
    set total [expr {$total + [lindex $entry 0]}]
}
set mean [expr {$total / [llength $core]}]
set skew [expr {$last - $earliest}]

if {$mode in $insertion_modes} {
    set verdict_insertion [expr {$insertion <= $insertion_limit ? "pass" : "FAIL"}]
    set relation [expr {$verdict_insertion eq "pass" ? "<=" : ">"}]
    set insertion_text [format "insertion %.5f %s %.1f ns %s" $insertion $relation $insertion_limit $verdict_insertion]
} else {
    set verdict_insertion pass
    set insertion_text [format "insertion %.5f ns unlimited in %s" $insertion $mode]
}
set verdict_skew [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
set relation [expr {$verdict_skew eq "pass" ? "<=" : ">"}]
set skew_text [format "skew %.5f %s %.1f ns %s" $skew $relation $skew_limit $verdict_skew]

puts [format "%s %s: earliest %.5f ns at %s" $mode $corner $earliest $earliest_pin]
puts [format "%s %s: latest %.5f ns at %s" $mode $corner $last $last_pin]
if {$insertion_pin ne $last_pin} {
    puts [format "%s %s: insertion %.5f ns at %s" $mode $corner $insertion $insertion_pin]
}
puts [format "%s %s: arrival min %.5f mean %.5f max %.5f ns, %s, %s" $mode $corner \
    $earliest $mean $last $insertion_text $skew_text]
puts "parasitics $parasitics"
if {$verdict_insertion ne "pass" || $verdict_skew ne "pass"} {
    incr failures
}

if {$failures} {
    puts "clock latency: FAIL"
    exit 1
}
puts "clock latency: pass"
