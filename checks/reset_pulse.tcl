# ----------------------------------------------------------------------------
# reset_pulse.tcl : shortest rst_n pulse that the reset tree passes
# ----------------------------------------------------------------------------

# rst_n is timed as a clock of its own, so that OpenSTA carries both of its
# edges to every reset pin and holds each to its cell's minimum low pulse at
# the pin's own slew. The shortest pulse at the port is the largest of the
# required widths less what the tree adds to the pulse on the way.

source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
    puts "FAIL: $message"
    puts "reset pulse: FAIL"
    exit 1
}

foreach name {FLOW_VIEWS RESET_DEF RESET_SPEF RESET_CORNER RESET_PINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(RESET_CORNER)
if {![dict exists $corners $corner]} {
    fail "no corner $corner in the settings ([dict keys $corners])"
}
foreach file [list $::env(RESET_DEF) $::env(RESET_SPEF)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $::env(FLOW_VIEWS)/$master.lef
}
read_def $::env(RESET_DEF)
read_liberty $cell_lib_dir/[dict get $corners $corner]
foreach master $sram_masters {
    read_liberty $::env(FLOW_VIEWS)/${master}_TT_1p8V_25C.lib
}
read_spef $::env(RESET_SPEF)

# Functional modes, with the constraints' input drive and derates
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [get_ports rst_n]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
set_operating_conditions -analysis_type on_chip_variation

set period 1000.0
set width  [expr {$period / 2.0}]
create_clock -name reset_pulse -period $period -waveform [list 0 $width] [get_ports rst_n]
set_propagated_clock [get_clocks reset_pulse]

set pins [get_pins $::env(RESET_PINS)]
if {![llength $pins]} {
    fail "no pin matches $::env(RESET_PINS)"
}

set wanted {}
foreach pin $pins {
    dict set wanted [get_full_name $pin] 1
}

# Every check on the reset clock, read back pin by pin
set report [file join [file dirname $::env(RESET_SPEF)] reset_pulse.$corner.txt]
report_check_types -min_pulse_width -verbose -max_count 100000 > $report
set pin ""
set required ""
set found {}
set shortest 0.0
set worst ""
foreach line [split [read [open $report]] "\n"] {
    if {[regexp {^Pin: (\S+)} $line -> pin]} {
        set required ""
    } elseif {[regexp {^\s*([0-9.]+)\s+required pulse width \((low|high)\)} $line -> value level]} {
        set required [expr {$level eq "low" ? $value : ""}]
    } elseif {[regexp {^\s*([0-9.]+)\s+actual pulse width} $line -> actual] && $required ne ""} {
        if {[dict exists $wanted $pin]} {
            set needed [expr {$required - ($actual - $width)}]
            dict set found $pin $needed
            puts [format "reset pulse: %-56s needs %.3f ns at the pin, the tree adds %+.3f ns, %.3f ns at rst_n" \
                $pin $required [expr {$actual - $width}] $needed]
            if {$needed > $shortest} {
                set shortest $needed
                set worst $pin
            }
        }
    }
}
foreach name [dict keys $wanted] {
    if {![dict exists $found $name]} {
        fail "no low pulse check at $name"
    }
}
puts [format "reset pulse: %s, %d reset pins, shortest rst_n low pulse %.3f ns, set by %s" \
    $corner [dict size $found] $shortest $worst]
