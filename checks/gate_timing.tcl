# ----------------------------------------------------------------------------
# gate_timing.tcl : clock gate enable checks by mode and corner
# ----------------------------------------------------------------------------

# A gate whose GATE is tied high through a tie cell has no path to its
# enable, so it is counted and not timed.

source [file join [file dirname [info script]] .. flow settings.tcl]

set session ""
proc fail {message} {
    puts "FAIL: $::session$message"
    puts "gate timing: FAIL"
    exit 1
}

# mode, constraints
set modes {
    mode_a  MODE_A_SDC
    mode_b  MODE_B_SDC
    shift   SHIFT_SDC
}
set gate_cell_pattern sky130_fd_sc_hd__sdlclkp_*
set enable_pins       {GATE SCE}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach variable {GATE_TIMING_MODE GATE_TIMING_CORNER CLOCK_DEF FLOW_VIEWS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set mode   $::env(GATE_TIMING_MODE)
set corner $::env(GATE_TIMING_CORNER)
if {![dict exists $modes $mode] || ![dict exists $view_corners $corner]} {
    fail "give a mode ([dict keys $modes]) and a corner ([dict keys $view_corners])"
}
set session "$mode $corner: "
set sdc_variable [dict get $modes $mode]
if {![info exists ::env($sdc_variable)] || ![file readable $::env($sdc_variable)]} {
    fail "no constraints in $sdc_variable"
}

# The session fails without the corner's SPEF, since the enable nets are
# timed as routed and no placement estimate stands in.
if {![info exists ::env(GATE_TIMING_SPEF)] || $::env(GATE_TIMING_SPEF) eq ""} {
    fail "no parasitics: give GATE_TIMING_SPEF"
}
set spef $::env(GATE_TIMING_SPEF)
set inputs [list $tech_lef $cell_lef $::env(CLOCK_DEF) $cell_lib_dir/[dict get $view_corners $corner] $spef]
foreach master $sram_masters {
    lappend inputs $::env(FLOW_VIEWS)/$master.lef $::env(FLOW_VIEWS)/${master}_TT_1p8V_25C.lib
}
foreach path $inputs {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

if {[info exists ::env(GATE_TIMING_THREADS)] && $::env(GATE_TIMING_THREADS) ne ""} {
    set_thread_count $::env(GATE_TIMING_THREADS)
} else {
    set_thread_count $thread_count
}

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
read_liberty $cell_lib_dir/[dict get $view_corners $corner]
foreach master $sram_masters {
    read_liberty $::env(FLOW_VIEWS)/${master}_TT_1p8V_25C.lib
}

# ----------------------------------------------------------------------------
# Enable drivers
# ----------------------------------------------------------------------------

# driver of each enable pin in the layout, a tie cell's output or the net's
# driving pin; a pin without one is floating
set block [ord::get_db_block]
set gate_count 0
array set enable_driver {}
foreach inst [$block getInsts] {
    if {![string match $gate_cell_pattern [[$inst getMaster] getName]]} {
        continue
    }
    incr gate_count
    set name [string map {\\ ""} [$inst getName]]
    foreach pin_name $enable_pins {
        set driver ""
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver_inst [$iterm getInst]
                    set driver_name "[string map {\\ ""} [$driver_inst getName]]/[[$iterm getMTerm] getName]"
                    if {[[$driver_inst getMaster] getName] eq $tie_master} {
                        set driver [list tie [[$iterm getMTerm] getName] $driver_name]
                    } else {
                        set driver [list cell "" $driver_name]
                    }
                }
            }
            if {$driver eq "" && [llength [$net getBTerms]]} {
                set driver [list port "" [[lindex [$net getBTerms] 0] getName]]
            }
        }
        set enable_driver($name/$pin_name) $driver
    }
}
if {$gate_count == 0} {
    fail "no $gate_cell_pattern instances in $::env(CLOCK_DEF)"
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env($sdc_variable)
set_propagated_clock [all_clocks]
source $layer_rc_script
read_spef $spef
sta::worst_slack_cmd max

# A stale or foreign SPEF leaves nets without parasitics, which would time
# an enable net as a bare pin.
sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    fail "no parasitic annotation report"
}
array set is_bare {}
foreach line [split $report "\n"] {
    set is_bare([string map {\\ ""} [string trim $line]]) 1
}
set bare {}
foreach name [array names enable_driver] {
    lassign $enable_driver($name) kind value driver
    if {$kind eq "cell" && [info exists is_bare($driver)]} {
        lappend bare $driver
    }
}
if {[llength $bare]} {
    fail "[llength $bare] enable nets have no parasitics in $spef, first driven by [lindex $bare 0]"
}

# ----------------------------------------------------------------------------
# Enable checks
# ----------------------------------------------------------------------------

# slack of a pin in ns, or "" where no check reaches it
proc pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "INF" || ![string is double -strict $slack] || abs($slack) > 1e20} {
        return ""
    }
    return $slack
}

set gate_cells [get_cells -hierarchical -filter "ref_name =~ $gate_cell_pattern" *]
if {[llength $gate_cells] != $gate_count} {
    fail "the timer holds [llength $gate_cells] gates, the layout $gate_count"
}

set failures 0
set timed_pins {}
set worst_setup ""
set worst_hold ""
set negative_setup 0
set negative_hold 0
foreach pin_name $enable_pins {
    set tied($pin_name) 0
    set timed($pin_name) 0
    set held($pin_name) 0
    set untimed($pin_name) {}
    set floating($pin_name) {}
}
set enable_objects {}
foreach pin_name $enable_pins {
    lappend enable_objects {*}[get_pins -of_objects $gate_cells -filter "lib_pin_name == $pin_name"]
}
foreach pin $enable_objects {
    set name [get_full_name $pin]
    set pin_name [get_property $pin lib_pin_name]
    if {![info exists enable_driver($name)]} {
        fail "$name has no instance in the layout"
    }
    set kind [lindex $enable_driver($name) 0]
    if {$kind eq "tie"} {
        incr tied($pin_name)
        continue
    }
    if {$kind eq ""} {
        lappend floating($pin_name) $name
        continue
    }
    set setup [pin_slack $pin max]
    set hold  [pin_slack $pin min]
    if {$setup ne "" && $hold ne ""} {
        incr timed($pin_name)
        lappend timed_pins $pin
        if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
            set worst_setup [list $setup $name]
        }
        if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
            set worst_hold [list $hold $name]
        }
        if {$setup < 0.0} {
            incr negative_setup
        }
        if {$hold < 0.0} {
            incr negative_hold
        }
        continue
    }
    # The functional modes hold scan_en low, which leaves SCE untimed
    if {$setup eq "" && $hold eq "" && $pin_name eq "SCE" && [sta::pin_sim_logic_value $pin] in {0 1}} {
        incr held($pin_name)
        continue
    }
    lappend untimed($pin_name) [list $pin $name [expr {$setup eq "" ? "no setup check" : "no hold check"}] \
        [sta::pin_sim_logic_value $pin]]
}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

foreach pin_name $enable_pins {
    foreach name [lrange $floating($pin_name) 0 4] {
        puts "FAIL: $mode $corner: $name has no driver"
    }
    if {[llength $floating($pin_name)]} {
        puts "FAIL: $mode $corner: [llength $floating($pin_name)] $pin_name pins have no driver"
        incr failures
    }
    foreach entry [lrange $untimed($pin_name) 0 4] {
        lassign $entry pin name reason value
        set constant [expr {$value in {0 1} ? ", held at $value by the mode's case analysis" : ""}]
        puts "FAIL: $mode $corner: $name is unconstrained, $reason$constant"
    }
    if {[llength $untimed($pin_name)]} {
        puts "FAIL: $mode $corner: [llength $untimed($pin_name)] $pin_name pins are unconstrained"
        incr failures
        lassign [lindex $untimed($pin_name) 0] pin name
        puts "unconstrained paths to $name"
        report_checks -unconstrained -path_delay min_max -to $pin \
            -format full_clock_expanded -fields {slew cap input_pins} -digits 3
    }
}

set gate_pins [expr {$gate_count - $tied(GATE)}]
if {$timed(GATE) != $gate_pins} {
    puts "FAIL: $mode $corner: $timed(GATE) GATE pins timed of $gate_pins not tied to a constant"
    incr failures
}
if {$timed(GATE) == 0} {
    fail "no GATE pin is timed"
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

puts "worst setup path to an enable pin"
report_checks -path_delay max -to $timed_pins -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 3
puts "worst hold path to an enable pin"
report_checks -path_delay min -to $timed_pins -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 3

lassign $worst_setup setup setup_pin
lassign $worst_hold hold hold_pin
if {$negative_setup} {
    puts [format "FAIL: %s %s: setup slack %.3f ns at %s, %d enable pins negative" \
        $mode $corner $setup $setup_pin $negative_setup]
    incr failures
}
if {$negative_hold} {
    puts [format "FAIL: %s %s: hold slack %.3f ns at %s, %d enable pins negative" \
        $mode $corner $hold $hold_pin $negative_hold]
    incr failures
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set verdict [expr {$failures ? "FAIL" : "pass"}]
puts [format "%s %s: test enables: %d SCE pins, %d tied, %d timed, %d held by the mode's case analysis" \
    $mode $corner $gate_count $tied(SCE) $timed(SCE) $held(SCE)]
puts "parasitics extracted, $spef, $unannotated unannotated drivers"
puts [format "%s %s: gate enables: %d gates, %d tied, %d timed, setup %.3f ns at %s, hold %.3f ns at %s: %s" \
    $mode $corner $gate_count $tied(GATE) $timed(GATE) $setup $setup_pin $hold $hold_pin $verdict]
puts "gate timing: $verdict"
exit [expr {$failures ? 1 : 0}]
