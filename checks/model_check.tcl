# ----------------------------------------------------------------------------
# model_check.tcl : port timing of the routed block or its model
# ----------------------------------------------------------------------------

# One session times either the flat routed netlist with its parasitics
# (side flat) or a wrapper around the timing model (side model), and writes
# the same figures for both. Input figures are independent of the input
# delays: the latest (max) or earliest (min) arrival at the port that meets
# every check, that is slack plus arrival or arrival minus slack. Output
# figures are the arrivals at the port. The flat side also writes the
# internal delay of each input under a path delay exception, with the
# input's driver as the mode's constraints set it. The model side reads the
# asynchronous inputs' fragment as a chip would and writes the path ends of
# those inputs and the unconstrained endpoints.

set side     $::env(MODEL_CHECK_SIDE)
set figures  $::env(MODEL_CHECK_FIGURES)
set top      $::env(MODEL_CHECK_TOP)

foreach library $::env(MODEL_CHECK_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(MODEL_CHECK_NETLIST)
link_design $top

if {$side eq "flat"} {
    read_spef $::env(MODEL_CHECK_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(MODEL_CHECK_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 6 $::env(MODEL_CHECK_PORT_SDC)
} elseif {$side eq "model"} {
    read_sdc $::env(MODEL_CHECK_SDC)
    set pamba_fbc_instance $::env(MODEL_CHECK_INSTANCE)
    set pamba_fbc_mode     $::env(MODEL_CHECK_MODE)
    set pamba_fbc_corner   $::env(MODEL_CHECK_CORNER)
    source $::env(MODEL_CHECK_FRAGMENT)
} else {
    puts "FAIL: unknown side $side"
    exit 1
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set out [open $figures.part w]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc ns {seconds} {
    format %.6f [expr {$seconds * 1e9}]
}

# class: clocked, or bounded by a path delay exception
proc path_class {path_end} {
    expr {[$path_end is_path_delay] ? "exception" : "clocked"}
}

# launch clock and edge from the start path's tag
proc launch_edge {path} {
    if {[regexp {\s(\S+) ([\^v]) clk_src} [[$path start_path] tag] -> clock mark]} {
        return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
    }
    return {}
}

# Worst paths from the port to every endpoint, kept worst per capture clock
# and edge. The group count is far above any port's fanout. A model pin
# is one endpoint with a check for each clock edge, so each endpoint keeps
# several paths.
set endpoint_limit 1000000
set paths_per_endpoint 16
foreach port [lsort [lmap pin [all_inputs] {get_full_name $pin}]] {
    if {$port in $clock_ports} {
        continue
    }
    foreach analysis {max min} {
        array unset worst
        foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $analysis \
                              -group_path_count $endpoint_limit -endpoint_path_count $paths_per_endpoint] {
            set clock [$path_end target_clk]
            if {$clock eq "NULL"} {
                continue
            }
            set edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
            set arrival [[[$path_end path] start_path] arrival]
            if {$analysis eq "max"} {
                set value [expr {[$path_end slack] + $arrival}]
            } else {
                set value [expr {$arrival - [$path_end slack]}]
            }
            set key [list [get_name $clock] $edge]
            if {[info exists worst($key)]} {
                set held [lindex $worst($key) 0]
                if {($analysis eq "max" && $value >= $held) || ($analysis eq "min" && $value <= $held)} {
                    continue
                }
            }
            set worst($key) [list $value [path_class $path_end] [$path_end check_role] [$path_end margin]]
        }
        foreach key [lsort [array names worst]] {
            lassign $worst($key) value class role margin
            puts $out [join [list input $port {*}$key $analysis [ns $value] $class $role [ns $margin]] "\t"]
        }
    }
}

# outputs, by launch clock and edge
foreach port [lsort [lmap pin [all_outputs] {get_full_name $pin}]] {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach edge {rise fall} {
            foreach analysis {max min} {
                set path_ends [find_timing_paths -${edge}_from [get_clocks $name] -to [get_ports $port] \
                                   -path_delay $analysis -group_path_count 1 -endpoint_path_count 1]
                foreach path_end $path_ends {
                    set launch [launch_edge [$path_end path]]
                    if {$launch ne [list $name $edge]} {
                        continue
                    }
                    set launch_time [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]
                    puts $out [join [list output $port $name $edge $analysis \
                        [ns [$path_end data_arrival_time]] [path_class $path_end] [$path_end check_role] \
                        [ns $launch_time]] "\t"]
                }
            }
        }
    }
}

# Internal delay of each asynchronous input under a path delay exception,
# the latest arrival at a register less the arrival at the pin. The drivers
# that the mode's constraints set on those inputs go in first, after every
# figure above, so that the first cells see the pin's real transition.
if {$side eq "flat"} {
    foreach command [split $::env(MODEL_CHECK_DRIVERS) "\n"] {
        if {[string trim $command] ne ""} {
            eval $command
        }
    }
    foreach port $::env(MODEL_CHECK_ASYNC) {
        set worst {}
        foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max \
                              -group_path_count $endpoint_limit -endpoint_path_count $paths_per_endpoint] {
            if {[$path_end target_clk] eq "NULL" || ![$path_end is_path_delay]} {
                continue
            }
            set delay [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
            if {$worst eq {} || $delay > [lindex $worst 0]} {
                set worst [list $delay [get_full_name [[$path_end path] pin]]]
            }
        }
        if {$worst ne {}} {
            puts $out [join [list internal $port [ns [lindex $worst 0]] [lindex $worst 1]] "\t"]
        }
    }
}

# Path ends of the asynchronous inputs with the fragment applied: the
# chip's bound at the model pin, or the model's own checks where the mode
# times the input against a clock
if {$side eq "model"} {
    foreach port $::env(MODEL_CHECK_ASYNC) {
        foreach analysis {max min} {
            foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $analysis \
                                  -group_path_count $endpoint_limit -endpoint_path_count $paths_per_endpoint] {
                set clock [$path_end target_clk]
                set clock_name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
                puts $out [join [list end $port $analysis [get_full_name [[$path_end path] pin]] \
                    [path_class $path_end] [$path_end check_role] $clock_name \
                    [ns [$path_end data_required_time]]] "\t"]
            }
        }
    }
    with_output_to_variable text { check_setup -unconstrained_endpoints }
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> pin]} {
            puts $out [join [list unconstrained $pin] "\t"]
        }
    }
}

# OpenSTA adds no derate to a model's own clock latency, so the flat
# latency is read without derates to match it.
if {$side eq "flat"} {
    unset_timing_derate
    foreach clock [all_clocks] {
        set name [get_name $clock]
        with_output_to_variable text [list report_clock_latency -clock $name -digits 6]
        set transition ""
        foreach line [split $text "\n"] {
            if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
                set transition [list $from $to]
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late] && $transition ne ""} {
                puts $out [join [list latency $name {*}$transition $early $late] "\t"]
                set transition ""
            }
        }
    }
}

puts $out "end"
close $out
file rename -force $figures.part $figures
