# ----------------------------------------------------------------------------
# constraints_check.tcl : written constraints timed against the originals
# ----------------------------------------------------------------------------

set repository [file normalize [file join [file dirname [info script]] ..]]

proc fail {text} {
    puts "FAIL $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Timing of one mode at one corner
# ----------------------------------------------------------------------------

proc time_session {} {
    global repository
    foreach name {CHECK_MODE CHECK_CORNER CHECK_SDC CHECK_NETLIST CHECK_SPEF CHECK_VIEWS} {
        if {![info exists ::env($name)]} {
            fail "no $name in the environment"
        }
    }
    set mode    $::env(CHECK_MODE)
    set corner  $::env(CHECK_CORNER)
    set sdc     [file normalize $::env(CHECK_SDC)]
    set netlist [file normalize $::env(CHECK_NETLIST)]
    set spef    [file normalize $::env(CHECK_SPEF)]
    set views   [file normalize $::env(CHECK_VIEWS)]

    source $repository/flow/settings.tcl
    if {![dict exists $corners $corner]} {
        fail "corner $corner is not one of [dict keys $corners]"
    }
    set inputs [list $tech_lef $cell_lef $cell_lib_dir/[dict get $corners $corner] $sdc $netlist $spef]
    foreach master $sram_masters {
        lappend inputs $views/$master.lef $views/${master}_TT_1p8V_25C.lib
    }
    foreach file $inputs {
        if {![file readable $file]} {
            fail "no file $file"
        }
    }

    # views
    puts "=== views"
    set_thread_count $thread_count
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $views/$master.lef
    }
    read_liberty $cell_lib_dir/[dict get $corners $corner]
    foreach master $sram_masters {
        read_liberty $views/${master}_TT_1p8V_25C.lib
    }
    read_verilog $netlist
    link_design $design_name

    # The parasitics are read before the constraints, because the port
    # budgets of the original SDC are set against the mean clock arrival, and
    # once more after them, as sign-off does.
    puts "=== parasitics"
    read_spef $spef

    puts "=== constraints"
    set ::clock_tree_built 1
    cd $repository
    read_sdc $sdc

    puts "=== timing"
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    read_spef $spef
    report_parasitic_annotation -report_unannotated

    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    report_checks -path_delay max -format full_clock_expanded -digits 4
    report_checks -path_delay min -format full_clock_expanded -digits 4
    puts [format "constraints: %s %s setup %.6f hold %.6f" $mode $corner $setup $hold]
    puts "=== end"
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Log of one session: its exit, its result and its messages by step
proc read_session {file} {
    set session [dict create exit "" result {} messages {}]
    if {![file readable $file]} {
        return $session
    }
    set handle [open $file]
    set phase start
    foreach line [split [read $handle] \n] {
        if {[regexp {^=== (\S+)} $line -> phase]} {
            continue
        }
        if {[regexp {^exit (-?\d+)$} $line -> status]} {
            dict set session exit $status
        } elseif {[regexp {^constraints: \S+ \S+ setup (\S+) hold (\S+)$} $line -> setup hold]} {
            dict set session result [list $setup $hold]
        } elseif {[regexp {\[(WARNING|ERROR) ([A-Z]+-\d+)\]\s*(.*)} $line -> kind code text]} {
            dict lappend session messages [list $phase $kind $code $text]
        }
    }
    close $handle
    dict set session phase $phase
    return $session
}

# Problems of one session; the written constraints may give no message
# that the original ones do not give as well.
proc session_problems {label session written reference} {
    set problems {}
    if {[dict get $session exit] eq ""} {
        return [list "$label: no log or no exit status"]
    }
    if {[dict get $session exit] != 0 || [dict get $session phase] ne "end"} {
        lappend problems "$label: session ended with [dict get $session exit] in step [dict get $session phase]"
    }
    if {![llength [dict get $session result]]} {
        lappend problems "$label: no slack line"
    }
    set known [lmap message $reference {lrange $message 2 3}]
    foreach message [dict get $session messages] {
        lassign $message phase kind code text
        if {$kind eq "ERROR"} {
            lappend problems "$label: \[$kind $code\] $text"
        } elseif {$phase eq "views" && $code eq "ORD-2011"} {
            continue
        } elseif {$phase eq "timing" && (!$written || [list $code $text] in $known)} {
            continue
        } else {
            lappend problems "$label: \[$kind $code\] $text ($phase step)"
        }
    }
    return $problems
}

proc compare {} {
    global repository
    foreach name {CHECK_LOGS CHECK_MODES CHECK_REPORT CHECK_TOLERANCE} {
        if {![info exists ::env($name)]} {
            fail "no $name in the environment"
        }
    }
    set logs      $::env(CHECK_LOGS)
    set tolerance $::env(CHECK_TOLERANCE)
    source $repository/flow/settings.tcl

    # sign-off figures; without them the modes are still compared with the
    # original constraints, and fail
    package require json
    set figures {}
    set report_problem ""
    if {![file readable $::env(CHECK_REPORT)]} {
        set report_problem "no sign-off report $::env(CHECK_REPORT)"
    } else {
        set handle [open $::env(CHECK_REPORT)]
        if {[catch {json::json2dict [read $handle]} report]} {
            set report_problem "sign-off report $::env(CHECK_REPORT) is not JSON"
        } elseif {![dict exists $report figures]} {
            set report_problem "sign-off report $::env(CHECK_REPORT) has no figures"
        } else {
            set figures [dict get $report figures]
        }
        close $handle
    }
    set corner_name {}
    foreach corner {slow fast} {
        regsub {^sky130_fd_sc_hd__(.*)\.lib$} [dict get $corners $corner] {\1} name
        dict set corner_name $corner $name
    }

    puts [format "%-7s %-49s %-49s %s" mode \
        "setup ns: written, original, sign-off (ps off)" "hold ns: written, original, sign-off (ps off)" result]
    set failed 0
    set notes {}
    foreach mode $::env(CHECK_MODES) {
        set problems {}
        set values {}
        foreach corner {slow fast} side {setup hold} {
            set original [read_session $logs/original.$mode.$corner.log]
            set written  [read_session $logs/written.$mode.$corner.log]
            lappend problems {*}[session_problems "original $mode $corner" $original 0 {}]
            lappend problems {*}[session_problems "written $mode $corner" $written 1 [dict get $original messages]]
            foreach message [dict get $original messages] {
                lassign $message phase kind code text
                if {$phase eq "timing" && $kind eq "WARNING"} {
                    dict set notes "\[$kind $code\] $text" 1
                }
            }
            set key ${side}_slack_${mode}_[dict get $corner_name $corner]_ns
            set signoff [expr {[dict exists $figures $key] ? [dict get $figures $key] : ""}]
            if {$signoff eq ""} {
                lappend problems [expr {$report_problem ne "" ? $report_problem : "sign-off report has no $key"}]
            }
            set index [expr {$side eq "setup" ? 0 : 1}]
            set ours  [lindex [dict get $written result] $index]
            set theirs [lindex [dict get $original result] $index]
            if {$ours eq "" || $theirs eq ""} {
                lappend values [format "%-49s" "not timed"]
                continue
            }
            set from_original [expr {1000.0 * ($ours - $theirs)}]
            if {abs($from_original) > 1000.0 * $tolerance} {
                lappend problems [format "%s %+.1f ps from the original constraints" $side $from_original]
            }
            if {$signoff eq ""} {
                lappend values [format "%9.6f %9.6f %9s (%+6.1f %7s)" $ours $theirs - $from_original -]
                continue
            }
            set from_signoff [expr {1000.0 * ($ours - $signoff)}]
            lappend values [format "%9.6f %9.6f %9.6f (%+6.1f %+7.1f)" $ours $theirs $signoff $from_original $from_signoff]
            if {abs($from_signoff) > 1000.0 * $tolerance} {
                lappend problems [format "%s %+.1f ps from sign-off" $side $from_signoff]
            }
        }
        puts [format "%-7s %-49s %-49s %s" $mode {*}$values [expr {[llength $problems] ? "FAIL" : "pass"}]]
        foreach problem $problems {
            puts "FAIL $mode: $problem"
        }
        if {[llength $problems]} {
            incr failed
        }
    }
    foreach note [dict keys $notes] {
        puts "note: timing under the original constraints gives $note, which the written ones may repeat"
    }
    set count [llength $::env(CHECK_MODES)]
    puts "constraints check: [expr {$failed ? "FAIL" : "pass"}] ([expr {$count - $failed}] of $count modes within [expr {1000.0 * $tolerance}] ps)"
    exit [expr {$failed ? 1 : 0}]
}

# "time" runs in openroad, once for each mode, corner and SDC, and "compare"
# runs in tclsh on their logs.
if {![info exists ::env(CHECK_STEP)]} {
    fail "no CHECK_STEP in the environment"
}
switch $::env(CHECK_STEP) {
    time    { time_session }
    compare { compare }
    default { fail "unknown step $::env(CHECK_STEP)" }
}
