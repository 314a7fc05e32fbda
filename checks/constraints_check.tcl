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

    # Cutting exceptions are held back until the endpoints that each
    # exception reaches have been counted, because a cut path is no longer
    # found. Delay limits are set at once, as they time paths that have no
    # clock of their own. The timer reads the calling line of every
    # exception as a list to record where it was set, so the wrappers call
    # through eval and never with {*}.
    puts "=== constraints"
    set ::clock_tree_built 1
    set ::path_exceptions {}
    set ::held_back {}
    foreach command {set_false_path set_multicycle_path set_clock_groups set_max_delay set_min_delay} {
        rename ::$command {}
        set cuts [expr {$command in {set_false_path set_multicycle_path set_clock_groups}}]
        proc ::$command {args} [format {
            lappend ::path_exceptions [list %1$s $args]
            if {%2$d} {
                lappend ::held_back [linsert $args 0 ::sta::%1$s]
            } else {
                eval [linsert $args 0 ::sta::%1$s]
            }
        } $command $cuts]
    }
    cd $repository
    set ::pamba_fbc_corner $corner
    read_sdc $sdc

    puts "=== exceptions"
    set excepted {}
    foreach exception $::path_exceptions {
        lassign $exception command arguments
        set ends [excepted_endpoints $command $arguments]
        foreach pin $ends {
            dict set excepted $pin 1
        }
        puts [format "covers: %s %d" $command [llength $ends]]
    }
    puts [format "excepted: %d" [dict size $excepted]]
    foreach call $::held_back {
        eval $call
    }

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

    # Setup is compared at the slow corner and hold at the fast one
    puts "=== ports"
    set side [expr {$corner eq "slow" ? "max" : "min"}]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_ports [get_full_name $source] 1
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {[dict exists $clock_ports $name]} {
            continue
        }
        if {$direction eq "input"} {
            lassign [input_port_slack $port $side] worst first
        } else {
            set worst [output_port_slack $port $side]
            set first $worst
        }
        puts [format "port: %s %s %s %s %s" $side $direction $name [slack_text $worst] [slack_text $first]]
    }
    puts "=== end"
}

# Endpoints that one path exception reaches, before any path is cut
proc excepted_endpoints {command arguments} {
    set filters {}
    if {$command eq "set_clock_groups"} {
        set groups {}
        for {set at 0} {$at < [llength $arguments]} {incr at} {
            if {[lindex $arguments $at] eq "-group"} {
                lappend groups [get_clocks [lindex $arguments [incr at]]]
            }
        }
        if {[llength $groups] == 1} {
            lappend groups [lmap clock [all_clocks] {
                if {$clock in [lindex $groups 0]} continue
                set clock
            }]
        }
        foreach from $groups {
            foreach to $groups {
                if {$from ne $to} {
                    lappend filters [list -from $from -to $to]
                }
            }
        }
    } else {
        set filter {}
        for {set at 0} {$at < [llength $arguments]} {incr at} {
            set word [lindex $arguments $at]
            if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
                lappend filter $word [lindex $arguments [incr at]]
            }
        }
        lappend filters $filter
    }
    set pins {}
    foreach filter $filters {
        set ends [find_timing_paths -path_delay min_max -group_path_count 10000000 \
                      -endpoint_path_count 1 {*}$filter]
        foreach end $ends {
            dict set pins [get_full_name [get_property $end endpoint]] 1
        }
    }
    return [dict keys $pins]
}

# Worst slack from an input port, and the worst over the endpoints for
# which the port starts the worst path, as a per-endpoint table gives it
proc input_port_slack {port side} {
    set worst ""
    set first ""
    set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
    # The path ends go stale once the timer is asked for anything else, so
    # they are read out before the endpoint slacks are asked for.
    set found {}
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 10000000 \
                     -endpoint_path_count 1] {
        lappend found [get_property $end slack] [get_property $end endpoint]
    }
    foreach {slack endpoint} $found {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack <= [get_property $endpoint $property] + 1e-12} {
            if {$first eq "" || $slack < $first} {
                set first $slack
            }
        }
    }
    return [list $worst $first]
}

proc output_port_slack {port side} {
    set worst ""
    foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc slack_text {slack} {
    expr {$slack eq "" || abs($slack) > 1e20 ? "none" : [format %.6f $slack]}
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Log of one session: its exit, its result and its messages by step
proc read_session {file} {
    set session [dict create exit "" result {} messages {} ports {} covers {} excepted "" unparsed {}]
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
        } elseif {[string match "port: *" $line]} {
            if {![regexp {^port: (max|min) (input|output|bidirect) (\S+) (\S+) (\S+)$} $line -> side direction name worst first]
                || ![slack_value $worst] || ![slack_value $first]} {
                dict lappend session unparsed $line
                continue
            }
            dict set session ports $name [list $direction $worst $first]
        } elseif {[string match "covers: *" $line]} {
            if {![regexp {^covers: (\S+) (\d+)$} $line -> command count]} {
                dict lappend session unparsed $line
                continue
            }
            dict set session covers $command [expr {([dict exists $session covers $command] ? [dict get $session covers $command] : 0) + $count}]
        } elseif {[string match "excepted: *" $line]} {
            if {![regexp {^excepted: (\d+)$} $line -> count]} {
                dict lappend session unparsed $line
                continue
            }
            dict set session excepted $count
        }
    }
    close $handle
    dict set session phase $phase
    return $session
}

proc slack_value {text} {
    expr {$text eq "none" || [string is double -strict $text]}
}

# Sign-off's per-endpoint table of one mode and corner: the worst slack of
# each output port, and for each input port the worst slack over the
# endpoints whose worst path starts at it. Sign-off gives no slack from an
# input port, so a port that starts no endpoint's worst path has no figure.
proc read_signoff_table {file side} {
    if {![file readable $file]} {
        return -code error "no sign-off table $file"
    }
    set table [dict create inputs {} outputs {} ports {} worst "" ended 0]
    set handle [open $file]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {[string match "slack\t*" $line]} {
            set fields [split $line \t]
            lassign $fields - row_side kind output slack end start
            if {[llength $fields] != 7 || $row_side ni {max min} || $output ni {0 1} || ![string is double -strict $slack]} {
                close $handle
                return -code error "unparsed line $number of $file"
            }
            if {$row_side ne $side} {
                continue
            }
            if {$output} {
                if {![dict exists $table outputs $end] || $slack < [dict get $table outputs $end]} {
                    dict set table outputs $end $slack
                }
            }
            if {![dict exists $table inputs $start] || $slack < [dict get $table inputs $start]} {
                dict set table inputs $start $slack
            }
        } elseif {[string match "port\t*" $line]} {
            set fields [split $line \t]
            if {[llength $fields] < 3} {
                close $handle
                return -code error "unparsed line $number of $file"
            }
            dict set table ports [lindex $fields 1] [lindex $fields 2]
        } elseif {[string match "worst\t$side\t*" $line]} {
            lassign [split $line \t] - - worst
            if {![string is double -strict $worst]} {
                close $handle
                return -code error "unparsed line $number of $file"
            }
            dict set table worst $worst
        } elseif {$line eq "end"} {
            dict set table ended 1
        } elseif {![regexp {^[a-z_-]+(\t|$)} $line]} {
            close $handle
            return -code error "unparsed line $number of $file"
        }
    }
    close $handle
    if {![dict get $table ended]} {
        return -code error "sign-off table $file has no end line"
    }
    if {![dict size [dict get $table ports]]} {
        return -code error "sign-off table $file lists no ports"
    }
    return $table
}

# Endpoints that sign-off finds under each kind of path exception, from its
# exception audit of the original constraints
proc read_signoff_audit {file} {
    if {![file readable $file]} {
        return -code error "no sign-off exception audit $file"
    }
    set covers {}
    set ended 0
    set handle [open $file]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {[string match "covers\t*" $line]} {
            set fields [split $line \t]
            lassign $fields - command site count
            if {[llength $fields] != 4 || ![string is integer -strict $count]} {
                close $handle
                return -code error "unparsed line $number of $file"
            }
            dict incr covers $command $count
        } elseif {$line eq "end"} {
            set ended 1
        } elseif {![regexp {^[a-z_-]+(\t|$)} $line]} {
            close $handle
            return -code error "unparsed line $number of $file"
        }
    }
    close $handle
    if {!$ended} {
        return -code error "sign-off exception audit $file has no end line"
    }
    return $covers
}

# Per-port comparison of one mode at one corner; gives the problems, and
# adds a row for each port to the mode's port table.
proc compare_ports {mode side written original signoff tolerance table_handle summary_name} {
    upvar $summary_name summary
    set problems {}
    set check [dict get {max setup min hold} $side]
    set ours [dict get $written ports]
    set reference [dict get $original ports]
    if {![dict size $ours]} {
        return [list "$check: no port slacks under the written constraints"]
    }
    foreach {name direction} [dict get $signoff ports] {
        if {![dict exists $ours $name] && ![dict exists $reference $name]} {
            continue
        }
        if {![dict exists $ours $name]} {
            lappend problems "$check: port $name is timed under the original constraints only"
        }
    }
    dict for {name row} $ours {
        lassign $row direction worst first
        set source sign-off
        if {$direction eq "output"} {
            set theirs [expr {[dict exists $signoff outputs $name] ? [dict get $signoff outputs $name] : "none"}]
            set mine $worst
        } else {
            set theirs [expr {[dict exists $signoff inputs $name] ? [dict get $signoff inputs $name] : "none"}]
            set mine $first
            if {$theirs eq "none"} {
                # No sign-off figure: the port's worst path is held to the
                # original constraints instead
                set source original
                set theirs [expr {[dict exists $reference $name] ? [lindex [dict get $reference $name] 1] : "none"}]
                set mine $worst
            }
        }
        if {$mine eq "none" && $theirs eq "none"} {
            dict incr summary untimed
            puts $table_handle [format "%-6s %-5s %-7s %-26s %10s %10s %8s %s" $mode $check $direction $name none none - $source]
            continue
        }
        if {$mine eq "none" || $theirs eq "none"} {
            lappend problems "$check: port $name has slack $mine under the written constraints and $theirs in $source"
            continue
        }
        set difference [expr {1000.0 * ($mine - $theirs)}]
        dict incr summary $source
        if {abs($difference) > abs([dict get $summary largest])} {
            dict set summary largest $difference
            dict set summary largest_port "$name $check"
        }
        puts $table_handle [format "%-6s %-5s %-7s %-26s %10.6f %10.6f %+8.1f %s" $mode $check $direction $name $mine $theirs $difference $source]
        if {abs($difference) > 1000.0 * $tolerance} {
            lappend problems [format "%s: port %s %+.1f ps from %s" $check $name $difference $source]
        }
    }
    return $problems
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
    foreach line [dict get $session unparsed] {
        lappend problems "$label: unparsed line '$line'"
    }
    set known [lmap message $reference {lrange $message 2 3}]
    foreach message [dict get $session messages] {
        lassign $message phase kind code text
        if {$kind eq "ERROR"} {
            lappend problems "$label: \[$kind $code\] $text"
        } elseif {$phase eq "views" && $code eq "ORD-2011"} {
            continue
        } elseif {$phase in {exceptions timing ports} && (!$written || [list $code $text] in $known)} {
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
    set timing_dir [expr {[info exists ::env(CHECK_SIGNOFF_TIMING)] ? $::env(CHECK_SIGNOFF_TIMING)
                          : [file join [file dirname $::env(CHECK_REPORT)] timing]}]
    set table_handle [open $logs/ports.txt w]
    puts $table_handle [format "%-6s %-5s %-7s %-26s %10s %10s %8s %s" mode side port name written other ps other]
    set port_lines {}
    foreach mode $::env(CHECK_MODES) {
        set problems {}
        set values {}
        foreach corner {slow fast} side {setup hold} {
            set original [read_session $logs/original.$mode.$corner.log]
            set written  [read_session $logs/written.$mode.$corner.log]
            dict set sessions $corner original $original
            dict set sessions $corner written $written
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
        # Port slacks: setup from the slow corner's table, hold from the fast one's
        set summary [dict create sign-off 0 original 0 untimed 0 largest 0.0 largest_port -]
        foreach corner {slow fast} side {max min} {
            set folder [file join $timing_dir $mode [dict get $corner_name $corner]]
            if {[catch {read_signoff_table $folder/sta.tsv $side} table]} {
                lappend problems "ports: $table"
                continue
            }
            lappend problems {*}[compare_ports $mode $side [dict get $sessions $corner written] \
                [dict get $sessions $corner original] $table $tolerance $table_handle summary]
        }

        # Excepted endpoints: the written constraints against sign-off's audit
        # of the original ones at the slow corner, and against the originals
        set written_covers  [dict get $sessions slow written covers]
        set original_count  [dict get $sessions slow original excepted]
        set written_count   [dict get $sessions slow written excepted]
        set audit_file [file join $timing_dir $mode [dict get $corner_name slow] audit.tsv]
        set audit_text "-"
        if {[catch {read_signoff_audit $audit_file} audit]} {
            lappend problems "exceptions: $audit"
        } else {
            set audit_text [join [lmap {command count} [lsort -stride 2 $audit] {format "%s %d" $command $count}] ", "]
            foreach command [lsort -unique [concat [dict keys $audit] [dict keys $written_covers]]] {
                set theirs [expr {[dict exists $audit $command] ? [dict get $audit $command] : 0}]
                set mine [expr {[dict exists $written_covers $command] ? [dict get $written_covers $command] : 0}]
                if {$mine != $theirs} {
                    lappend problems "exceptions: $command reaches $mine endpoints under the written constraints, $theirs in sign-off"
                }
            }
        }
        if {$written_count eq "" || $original_count eq ""} {
            lappend problems "exceptions: no excepted endpoint count"
        } elseif {$written_count != $original_count} {
            lappend problems "exceptions: $written_count excepted endpoints under the written constraints, $original_count under the original"
        }
        set written_text [join [lmap {command count} [lsort -stride 2 $written_covers] {format "%s %d" $command $count}] ", "]
        lappend port_lines [format "%-7s ports: %d against sign-off, %d against the original only, %d untimed; largest %+.1f ps (%s)" \
            $mode [dict get $summary sign-off] [dict get $summary original] [dict get $summary untimed] \
            [dict get $summary largest] [dict get $summary largest_port]]
        lappend port_lines [format "%-7s excepted endpoints: %s distinct (original %s); by exception, written: %s; sign-off: %s" \
            $mode $written_count $original_count $written_text $audit_text]

        puts [format "%-7s %-49s %-49s %s" $mode {*}$values [expr {[llength $problems] ? "FAIL" : "pass"}]]

        # Port failures are listed up to a limit a side; the port table holds them all
        set shown {setup 0 hold 0}
        set hidden {setup 0 hold 0}
        foreach problem $problems {
            if {[regexp {^(setup|hold): port } $problem -> check]} {
                if {[dict get $shown $check] >= 8} {
                    dict incr hidden $check
                    continue
                }
                dict incr shown $check
            }
            puts "FAIL $mode: $problem"
        }
        foreach check {setup hold} {
            if {[dict get $hidden $check]} {
                puts "FAIL $mode: $check: [dict get $hidden $check] more ports beyond [expr {1000.0 * $tolerance}] ps, listed in the port table"
            }
        }
        if {[llength $problems]} {
            incr failed
        }
    }
    close $table_handle
    foreach line $port_lines {
        puts $line
    }
    puts "port table: $logs/ports.txt"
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
