# ----------------------------------------------------------------------------
# handoff.tcl : abstract, timing models and constraints of the block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set kind        $::env(HANDOFF_KIND)
set corner      $::env(HANDOFF_CORNER)

# Asynchronous inputs, each with the reason for its chip bound
set async_inputs {
    clk_sel {clk_sel changes at any time and is captured only by the first stages of its synchronizers.}
    rst_n   {rst_n asserts asynchronously and is released through a synchronizer in each domain (in shift straight to the core flops).}
}

# One corner a session: with several loaded, a model takes the slow
# corner's clock-to-output at every corner.
set_thread_count $thread_count
read_views
read_liberty $cell_lib_dir/[dict get $view_corners $corner]
foreach master $sram_masters {
    read_liberty $views_dir/${master}_TT_1p8V_25C.lib
}
read_db $build_dir/7_final.odb
set ::clock_tree_built 1

switch $kind {
    abstract {
        write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
    }
    constraints {
        set mode $::env(HANDOFF_MODE)

        # As for the models, the parasitics go in first, so that the budgets'
        # reference register is the one that sign-off picks at this corner.
        read_spef $build_dir/7_final.$corner.spef
        read_sdc $::env(HANDOFF_SDC)
        set_propagated_clock [all_clocks]
        file mkdir $handoff_dir/constraints_by_corner
        write_sdc $handoff_dir/constraints_by_corner/$design_name.$mode.$corner.sdc
    }
    model {
        set mode $::env(HANDOFF_MODE)
        set spef $build_dir/7_final.$corner.spef
        if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
            set spef $::env(HANDOFF_SPEF)
        }

        # The parasitics go in ahead of the constraints, so that the port
        # budgets' reference register is chosen on extracted clock arrivals.
        read_spef $spef
        read_sdc $::env(HANDOFF_SDC)
        set_propagated_clock [all_clocks]

        # Models are timed as sign-off times the flat layout. Settings that
        # only the place-and-route tool has for that stand in the hook.
        run_hook handoff_model

        # Asynchronous inputs
        # Their set_max_delay -ignore_clock_latency would reach the model as
        # setup and recovery arcs that count the clock latency. The internal
        # delay to the farthest receiving register is written out for the
        # chip's constraints instead, and the arcs are cut. Pins where case
        # analysis stops a path have no register and are passed over. Each
        # endpoint keeps several paths, because the worst slack can fall on
        # the edge with the larger setup time rather than the later arrival.
        file mkdir $handoff_dir/async_inputs
        set figures [open $handoff_dir/async_inputs/$mode.$corner.tsv w]
        foreach port [dict keys $async_inputs] {
            set worst {}
            foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max \
                                  -group_path_count 1000000 -endpoint_path_count 16] {
                set pin [get_full_name [[$path_end path] pin]]
                if {[$path_end target_clk] eq "NULL"} {
                    continue
                }
                if {![$path_end is_path_delay]} {
                    error "$port reaches $pin by a clocked path, which the cut would drop"
                }
                set delay [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
                set bound [expr {[$path_end data_required_time] + [$path_end margin]}]
                if {$worst eq {} || $delay > [lindex $worst 0]} {
                    set worst [list $delay $bound $pin]
                }
            }
            if {$worst eq {}} {
                error "no bounded path from $port to a register"
            }
            lassign $worst delay bound pin
            puts $figures [join [list $port $mode $corner [format %.4f [expr {$delay * 1e9}]] \
                                     [format %.4f [expr {$bound * 1e9}]] $pin] "\t"]
        }
        close $figures

        # HANDOFF_ASYNC_ARCS=keep writes the arcs as release 1.0 did, for the
        # model check's bad input.
        set async_arcs cut
        if {[info exists ::env(HANDOFF_ASYNC_ARCS)] && $::env(HANDOFF_ASYNC_ARCS) ne ""} {
            set async_arcs $::env(HANDOFF_ASYNC_ARCS)
        }
        switch $async_arcs {
            cut     { set_false_path -from [get_ports [dict keys $async_inputs]] }
            keep    {}
            default { error "HANDOFF_ASYNC_ARCS is $async_arcs, expected cut or keep" }
        }
        stage_log "model $mode $corner: arcs of [join [dict keys $async_inputs] {, }] $async_arcs"

        report_setup "model $mode $corner"
        report_hold "model $mode $corner"

        set name ${design_name}_${mode}_$corner
        write_timing_model -library_name $name -cell_name $design_name $handoff_dir/$name.lib
        stage_log "model $mode $corner: $name.lib from [file tail $spef]"
    }
    async_inputs {
        set figures {}
        set bounds {}
        foreach mode $::env(HANDOFF_MODES) {
            foreach figure_corner $::env(HANDOFF_CORNERS) {
                set path $handoff_dir/async_inputs/$mode.$figure_corner.tsv
                if {![file exists $path]} {
                    error "no figures $path"
                }
                set file [open $path]
                foreach line [split [string trim [read $file]] "\n"] {
                    lassign [split $line "\t"] port row_mode row_corner delay bound pin
                    if {[list $row_mode $row_corner] ne [list $mode $figure_corner] || $pin eq ""} {
                        error "$path: can't read '$line'"
                    }
                    dict set figures $port $mode $figure_corner [list $delay $pin]
                    lappend bounds $bound
                }
                close $file
            }
        }
        if {[lsort [dict keys $figures]] ne [lsort [dict keys $async_inputs]]} {
            error "figures for [dict keys $figures], expected [dict keys $async_inputs]"
        }
        set bounds [lsort -unique $bounds]
        if {[llength $bounds] != 1} {
            error "asynchronous inputs are bounded by [join $bounds {, }] ns, expected one bound"
        }

        # Chip fragment, from templates with @ fields
        set header {
# ----------------------------------------------------------------------------
# @design.async_inputs.sdc : chip bounds of the asynchronous inputs
# ----------------------------------------------------------------------------

# The timing models carry no arcs on @ports.
# The block bounds each of them by @bound ns from its pin to every
# receiving register, clock latency aside, and the chip must hold its own
# delay to the pin within what the block's internal delay leaves of that
# bound.
#
# Set before sourcing:
#   pamba_fbc_instance  hierarchical name of the block instance
#   pamba_fbc_mode      one of @modes
#   pamba_fbc_corner    one of @corners

set pamba_fbc_async_bound @bound

# Internal delay in ns from the pin to its farthest receiving register (D or
# RESET_B), derated and with no driver on the pin, as sign-off times the
# routed layout
}
        set selection {
set pamba_fbc_async_key $pamba_fbc_mode,$pamba_fbc_corner
if {![info exists pamba_fbc_internal_delay(@first,$pamba_fbc_async_key)]} {
    error "@design.async_inputs.sdc: no figures for mode $pamba_fbc_mode, corner $pamba_fbc_corner"
}
}
        set bound_template {
# ----------------------------------------------------------------------------
# @port
# ----------------------------------------------------------------------------

# @reason
set pamba_fbc_budget [expr {$pamba_fbc_async_bound - $pamba_fbc_internal_delay(@port,$pamba_fbc_async_key)}]
set_max_delay $pamba_fbc_budget -ignore_clock_latency -to [get_pins $pamba_fbc_instance/@port]
# No hold check on the asynchronous @port
set_false_path -hold -to [get_pins $pamba_fbc_instance/@port]
}

        set ports [dict keys $async_inputs]
        set fragment [open $handoff_dir/$design_name.async_inputs.sdc w]
        puts -nonewline $fragment [string trimleft [string map [list @design $design_name \
            @ports [join $ports { and }] @bound $bounds @modes [join $::env(HANDOFF_MODES) {, }] \
            @corners [join $::env(HANDOFF_CORNERS) {, }]] $header]]
        puts $fragment [format "#   %-8s %-7s %-8s %7s  %s" pin mode corner delay register]
        dict for {port by_mode} $figures {
            dict for {mode by_corner} $by_mode {
                dict for {figure_corner row} $by_corner {
                    puts $fragment [format "#   %-8s %-7s %-8s %7s  %s" $port $mode $figure_corner {*}$row]
                }
            }
        }
        puts $fragment "array set pamba_fbc_internal_delay {"
        dict for {port by_mode} $figures {
            dict for {mode by_corner} $by_mode {
                dict for {figure_corner row} $by_corner {
                    puts $fragment [format "    %-24s %s" $port,$mode,$figure_corner [lindex $row 0]]
                }
            }
        }
        puts $fragment "}"
        puts -nonewline $fragment [string map [list @first [lindex $ports 0] @design $design_name] $selection]
        dict for {port reason} $async_inputs {
            puts -nonewline $fragment [string map [list @port $port @reason $reason] $bound_template]
        }
        close $fragment
        stage_log "async inputs: $design_name.async_inputs.sdc, bound $bounds ns"
    }
    default {
        error "unknown hand-off view $kind"
    }
}
