# ----------------------------------------------------------------------------
# clock_root_sweep.tcl : core_clk by combiner pin and input stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set session ""
proc fail {message} {
    puts "FAIL: $::session$message"
    puts "clock root sweep: FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach variable {SWEEP_CORNER SWEEP_MODE SWEEP_SDC SWEEP_SPEF SWEEP_WORK CLOCK_DEF FLOW_VIEWS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set corner $::env(SWEEP_CORNER)
if {![dict exists $view_corners $corner]} {
    fail "give a corner ([dict keys $view_corners])"
}
set mode $::env(SWEEP_MODE)
set modes {mode_a sys_clk mode_b vid_clk}
if {![dict exists $modes $mode]} {
    fail "give a mode ([dict keys $modes])"
}
set clock_port [dict get $modes $mode]
set session "$mode $corner: "

# Each input stage ahead of the combiner takes the cell, at its own load. A
# NAND3 takes the clock on A and its other inputs stand open, which times as
# if they were tied high.
set pins   {A B C}
set stages {clkinv_2 clkinv_4 nand3_2 nand3_4}
foreach {variable name} {SWEEP_PINS pins SWEEP_STAGES stages} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set $name $::env($variable)
    }
}

set spef $::env(SWEEP_SPEF)
set inputs [list $tech_lef $cell_lef $::env(CLOCK_DEF) $cell_lib_dir/[dict get $view_corners $corner] \
    $::env(SWEEP_SDC) $spef]
foreach master $sram_masters {
    lappend inputs $::env(FLOW_VIEWS)/$master.lef $::env(FLOW_VIEWS)/${master}_TT_1p8V_25C.lib
}
foreach path $inputs {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
file mkdir $::env(SWEEP_WORK)

set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $::env(FLOW_VIEWS)/$master.lef
}
read_def $::env(CLOCK_DEF)

read_liberty $cell_lib_dir/[dict get $view_corners $corner]
foreach master $sram_masters {
    read_liberty $::env(FLOW_VIEWS)/${master}_TT_1p8V_25C.lib
}

set ::clock_tree_built 1
read_sdc $::env(SWEEP_SDC)
if {[llength [get_clocks -quiet $clock_port]] != 1} {
    fail "$::env(SWEEP_SDC) defines no clock $clock_port"
}
set_propagated_clock [all_clocks]
source $layer_rc_script
read_spef $spef
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Combiner and its input stages
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set root  ""
foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $clock_root_combiner} {
        set root $inst
    }
}
if {$root eq ""} {
    fail "no combiner $clock_root_combiner"
}
set root_master [[$root getMaster] getName]
if {![regexp {^(.*__)nand3_\d+$} $root_master -> cell_prefix]} {
    fail "the combiner is a $root_master, not a NAND3"
}

# The input whose inverter is fed by the sys_clk gate, whose CLK is the port
proc input_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}
array set input_net {}
array set inverter {}
set sys_pin ""
foreach pin {A B C} {
    set iterm [$root findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "combiner pin $pin is not connected"
    }
    set input_net($pin) [$iterm getNet]
    set inverter($pin) [input_driver $iterm]
    if {$inverter($pin) eq "" || ![regexp {__(clkinv|nand3)_} [[$inverter($pin) getMaster] getName]]} {
        fail "combiner pin $pin is not driven by an input stage"
    }
    set stage_name($pin) [$inverter($pin) getName]
    set gate [input_driver [$inverter($pin) findITerm A]]
    if {$gate ne ""} {
        set clock_net [[$gate findITerm CLK] getNet]
        if {$clock_net ne "NULL" && [$clock_net getName] eq "sys_clk"} {
            set sys_pin $pin
        }
    }
}
if {$sys_pin eq ""} {
    fail "no combiner input traces back to the sys_clk gate"
}
set built [list $sys_pin [regsub {^.*__} [[$inverter($sys_pin) getMaster] getName] ""]]
set root_name [string map {\\ ""} [$root getName]]
set root_output $root_name/Y
puts "$corner: combiner $root_name ($root_master), sys_clk on $sys_pin"

# ----------------------------------------------------------------------------
# Sinks of core_clk
# ----------------------------------------------------------------------------

# forward through buffers, inverters and clock gates to the register and
# SRAM clock pins, as the clock check finds them
set core_sinks {}
set frontier [list [[$root findITerm Y] getNet]]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set next ""
        if {[regexp {__(s?dlclkp)_} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set next [$inst findITerm GCLK]
        } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)\w*_\d+$} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    set next $out
                }
            }
        } elseif {![string match *__diode_* $master]} {
            lappend core_sinks "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"
        }
        if {$next ne "" && [$next getNet] ne "NULL"} {
            lappend frontier [$next getNet]
        }
    }
}
if {![llength $core_sinks]} {
    fail "no sinks behind $root_name"
}
set sink_vertices [lmap name $core_sinks {lindex [[get_pins $name] vertices] 0}]

# ----------------------------------------------------------------------------
# Parasitics of the combiner's inputs
# ----------------------------------------------------------------------------

# The three input nets keep their extracted networks when they move between
# pins. Each variant reads them again with the NAND's pin names exchanged,
# since a pin that changes nets loses its node in the loaded network, and
# the input stages' input nets with them, since a stage made again loses its
# pins' nodes too.
set spef_nets {}
foreach pin {A B C} {
    lappend spef_nets [$input_net($pin) getName] [[[$inverter($pin) findITerm A] getNet] getName]
}
array set name_map {}
array set index_of {}
set header {}
array set section {}
set part header
set channel [open $spef r]
fconfigure $channel -buffersize 1048576
while {[gets $channel line] >= 0} {
    switch -glob -- $line {
        {\*NAME_MAP*} { set part map; continue }
        {\*PORTS*}    { set part ports; continue }
        {\*D_NET *}   {
            set part skip
            regexp {^\*D_NET\s+(\S+)} $line -> net_name
            if {[info exists name_map($net_name)]} {
                set net_name $name_map($net_name)
            }
            set net_name [string map {\\ ""} $net_name]
            if {$net_name in $spef_nets} {
                set part net
                set current $net_name
                set section($current) [list $line]
                continue
            }
        }
    }
    switch $part {
        header { lappend header $line }
        map {
            if {[regexp {^(\*\d+)\s+(\S+)$} $line -> token raw]} {
                set name_map($token) $raw
                set index_of([string map {\\ ""} $raw]) $token
            }
        }
        net {
            lappend section($current) $line
            if {[string match {\*END*} $line]} {
                set part skip
                if {[array size section] == [llength $spef_nets]} {
                    break
                }
            }
        }
    }
}
close $channel
foreach net_name $spef_nets {
    if {![info exists section($net_name)]} {
        fail "no parasitics of $net_name in $spef"
    }
}
if {![info exists index_of($root_name)]} {
    fail "$root_name is not in the name map of $spef"
}
set root_index $index_of($root_name)

# Writes the input nets' sections with the NAND's pin names exchanged as in
# swap (old pin to new pin), and the name map entries they use
proc write_input_spef {path swap} {
    global header section spef_nets name_map root_index
    set pin_map {}
    foreach {from to} $swap {
        lappend pin_map "$root_index:$from" "$root_index:$to\x01"
    }
    set lines {}
    set used {}
    foreach net_name $spef_nets {
        foreach line $section($net_name) {
            set line [string map {"\x01" ""} [string map $pin_map $line]]
            if {[string match {\*I *} $line]} {
                regsub {\s+\*D\s+\S+} $line "" line
            }
            lappend lines $line
            foreach token [regexp -all -inline {\*\d+} $line] {
                dict set used $token 1
            }
        }
    }
    set channel [open $path w]
    puts $channel [join $header "\n"]
    puts $channel "*NAME_MAP"
    foreach token [dict keys $used] {
        if {[info exists name_map($token)]} {
            puts $channel "$token $name_map($token)"
        }
    }
    puts $channel ""
    puts $channel [join $lines "\n"]
    close $channel
}

# ----------------------------------------------------------------------------
# Phases at the combiner's output
# ----------------------------------------------------------------------------

# As the clock check: late arrivals of both edges, folded into one period
set period [get_property [get_clocks $clock_port] period]
set half   [expr {$period / 2.0}]
proc root_phases {} {
    global period root_output clock_port
    sta::worst_slack_cmd max
    set pin [get_pins $root_output]
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
    }
    if {$clocks ne $clock_port} {
        return ""
    }
    set vertex [lindex [$pin vertices] 0]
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
    return [list $high [expr {$period - $high}]]
}

# Shortest steady phase over the sinks, and the latest rising edge
proc sink_figures {} {
    global period sink_vertices
    set shortest $period
    set latest 0.0
    foreach vertex $sink_vertices {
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
        set shortest [expr {min($shortest, $high, $period - $high)}]
        set latest [expr {max($latest, $rise)}]
    }
    return [list $shortest $latest]
}

set built_phases [root_phases]
if {$built_phases eq ""} {
    fail "no $clock_port arrivals of both edges at $root_output"
}
set built_sinks [sink_figures]
if {$built_sinks eq ""} {
    fail "no arrivals of both edges at every sink"
}

# ----------------------------------------------------------------------------
# Variants
# ----------------------------------------------------------------------------

# A stage whose cell has other pins is made again under its name, with A
# and Y on their nets
proc set_stage {name cell} {
    global db block cell_prefix
    set master [$db findMaster $cell_prefix$cell]
    set inst [$block findInst $name]
    if {$master eq "NULL" || $inst eq "NULL"} {
        return 0
    }
    if {[[$inst getMaster] getName] eq "$cell_prefix$cell" || [$inst swapMaster $master]} {
        return 1
    }
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set place  [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setOrient $orient
    $inst setLocation {*}$place
    $inst setPlacementStatus FIRM
    return 1
}

set spef_path [file join $::env(SWEEP_WORK) inputs.$corner.spef]
set failures 0
set count 0
foreach pin $pins {
    # sys_clk's net to pin, the net found there to sys_clk's own pin
    set swap {}
    if {$pin ne $sys_pin} {
        set swap [list $sys_pin $pin $pin $sys_pin]
    }
    foreach pin_now {A B C} {
        set net_of($pin_now) $input_net($pin_now)
    }
    foreach {from to} $swap {
        set net_of($to) $input_net($from)
    }
    foreach pin_now {A B C} {
        set iterm [$root findITerm $pin_now]
        if {$iterm eq "NULL"} {
            fail "combiner has no pin $pin_now"
        }
        if {[$iterm getNet] ne $net_of($pin_now)} {
            $iterm disconnect
        }
    }
    foreach pin_now {A B C} {
        set iterm [$root findITerm $pin_now]
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect $net_of($pin_now)
        }
    }

    foreach stage_cell $stages {
        incr count
        set name "sys_clk on $pin, $stage_cell"
        set ok 1
        foreach pin_now {A B C} {
            if {$ok} {
                set ok [set_stage $stage_name($pin_now) $stage_cell]
            }
        }
        if {!$ok} {
            puts "FAIL: $corner: $name: no such cell or the swap was refused"
            incr failures
            continue
        }

        write_input_spef $spef_path $swap
        read_spef $spef_path
        sta::worst_slack_cmd max
        sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
        if {![regexp {Found \d+ unannotated drivers} $report]} {
            fail "no parasitic annotation report"
        }
        set bare {}
        foreach line [split $report "\n"] {
            set driver [string map {\\ ""} [string trim $line]]
            if {[regexp {u_clock_root\.u_(clock_\w+|gate_\w+)/} $driver]} {
                lappend bare $driver
            }
        }
        if {[llength $bare]} {
            puts "FAIL: $corner: $name: no parasitics at [join $bare {, }]"
            incr failures
            continue
        }

        set phases [root_phases]
        set sinks [sink_figures]
        if {$phases eq "" || $sinks eq ""} {
            puts "FAIL: $corner: $name: no $clock_port arrivals of both edges at $root_output or a sink"
            incr failures
            continue
        }
        lassign $phases high low
        lassign $sinks sink_shortest latest
        set shorter [expr {min($high, $low)}]
        puts [format "variant %s %s %s %s: high %.4f ns, low %.4f ns, shorter %.4f ns, %+.4f ns from the half period, registers %.4f ns, latest %.3f ns" \
            $mode $corner $pin $stage_cell $high $low $shorter [expr {$shorter - $half}] $sink_shortest $latest]

        # The layout as built, rewired back, must time as it did at the start
        if {[list $pin $stage_cell] eq $built} {
            lassign $built_phases built_high built_low
            if {abs($high - $built_high) > 5e-5 || abs($low - $built_low) > 5e-5 || abs($latest - [lindex $built_sinks 1]) > 5e-4} {
                puts [format "FAIL: %s: %s: %.4f / %.4f ns, latest %.3f ns after rewiring, %.4f / %.4f ns, latest %.3f ns as loaded" \
                    $corner $name $high $low $latest $built_high $built_low [lindex $built_sinks 1]]
                incr failures
            }
        }
    }
}

lassign $built_phases built_high built_low
puts [format "%s: as built (sys_clk on %s, %s) high %.4f ns, low %.4f ns, registers %.4f ns, latest %.3f ns, %d variants" \
    $corner {*}$built $built_high $built_low {*}$built_sinks $count]
if {$failures} {
    puts "clock root sweep: FAIL"
    exit 1
}
puts "clock root sweep: pass"
