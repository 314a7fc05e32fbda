# ----------------------------------------------------------------------------
# handoff.tcl : abstract, timing models and constraints of the block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set kind        $::env(HANDOFF_KIND)
set corner      $::env(HANDOFF_CORNER)

# Asynchronous inputs, whose chip bounds flow/async_inputs.py writes
set async_inputs {clk_sel rst_n}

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

        # Clock combiner slews
        # Sign-off's timer takes the slew at the combiner's output from all
        # three of its arcs, those of the two inputs that the closed gates
        # hold included, and the place-and-route tool's timer from the open
        # input alone. The output is given the early and late slews of all
        # three arcs, as sign-off computes them. Without that the shift
        # model's early scan_clk latency was 21.8 ps later than flat timing
        # at ss, and mode A's late sys_clk latency 19.3 ps earlier.
        set combiner_output [get_pins -of_objects [get_cells $clock_root_combiner] -filter "direction == output"]
        set combiner_inputs [get_pins -of_objects [get_cells $clock_root_combiner] -filter "direction == input"]
        set assigned {}
        foreach analysis {min max} {
            set slews {rise {} fall {}}
            foreach input $combiner_inputs {
                with_output_to_variable text {
                    report_dcalc -from $input -to $combiner_output -$analysis -digits 6
                }
                foreach line [split $text "\n"] {
                    if {[regexp {^\S+ [v^] -> \S+ ([v^])$} [string trim $line] -> mark]} {
                        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                    } elseif {[regexp {^Driver waveform slew = (\S+)$} [string trim $line] -> slew]} {
                        dict lappend slews $edge $slew
                    }
                }
            }
            foreach edge {rise fall} {
                set values [dict get $slews $edge]
                if {[llength $values] != [llength $combiner_inputs]} {
                    error "$clock_root_combiner: [llength $values] $analysis $edge slews for [llength $combiner_inputs] inputs"
                }
                set slew [tcl::mathfunc::$analysis {*}$values]
                set_assigned_transition -$analysis -$edge $slew $combiner_output
                lappend assigned "$analysis $edge [format %.4f $slew]"
            }
        }
        stage_log "model $mode $corner: [get_full_name $combiner_output] slews [join $assigned {, }] ns"

        # Asynchronous inputs
        # Their set_max_delay -ignore_clock_latency would reach the model as
        # setup and recovery arcs that count the clock latency, so the arcs
        # are cut where the constraints bound an input, and make handoff
        # writes the chip's bounds (flow/async_inputs.py). Where a mode times
        # the input against a clock instead (rst_n in shift), the model keeps
        # its checks. Pins where case analysis stops a path have no register
        # and are passed over.
        set bounded {}
        foreach port $async_inputs {
            set kinds {}
            foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max \
                                  -group_path_count 1000000 -endpoint_path_count 16] {
                if {[$path_end target_clk] ne "NULL"} {
                    dict set kinds [expr {[$path_end is_path_delay] ? "bounded" : "clocked"}] 1
                }
            }
            if {[dict size $kinds] != 1} {
                error "$port reaches [expr {[dict size $kinds] ? "bounded and clocked" : "no"}] registers"
            }
            if {[dict exists $kinds bounded]} {
                lappend bounded $port
            }
        }

        # HANDOFF_ASYNC_ARCS=keep writes the arcs as release 1.0 did, for the
        # model check's bad input.
        set async_arcs cut
        if {[info exists ::env(HANDOFF_ASYNC_ARCS)] && $::env(HANDOFF_ASYNC_ARCS) ne ""} {
            set async_arcs $::env(HANDOFF_ASYNC_ARCS)
        }
        switch $async_arcs {
            cut     { if {[llength $bounded]} { set_false_path -from [get_ports $bounded] } }
            keep    {}
            default { error "HANDOFF_ASYNC_ARCS is $async_arcs, expected cut or keep" }
        }
        stage_log "model $mode $corner: arcs of [join [expr {[llength $bounded] ? $bounded : "none"}] {, }] $async_arcs"

        report_setup "model $mode $corner"
        report_hold "model $mode $corner"

        set name ${design_name}_${mode}_$corner
        write_timing_model -library_name $name -cell_name $design_name $handoff_dir/$name.lib
        stage_log "model $mode $corner: $name.lib from [file tail $spef]"
    }
    default {
        error "unknown hand-off view $kind"
    }
}
