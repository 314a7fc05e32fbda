# ----------------------------------------------------------------------------
# write_sdf.tcl : layout delays and port clock arrival at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]

foreach name {SDF_CORNER SDF_NETLIST SDF_SPEF SDF_FILE FLOW_VIEWS SDF_MODE_SDC SDF_LATENCY_FILE SDF_LATENCY_AT} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set corner $::env(SDF_CORNER)
if {$::env(SDF_LATENCY_AT) ni {ports root}} {
    puts "FAIL: SDF_LATENCY_AT is $::env(SDF_LATENCY_AT), not ports or root"
    exit 1
}
if {![dict exists $corners $corner]} {
    puts "FAIL: no corner $corner, only [dict keys $corners]"
    exit 1
}
foreach file [list $::env(SDF_NETLIST) $::env(SDF_SPEF) $::env(SDF_MODE_SDC)] {
    if {![file exists $file]} {
        puts "FAIL: missing $file"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_liberty $cell_lib_dir/[dict get $corners $corner]
foreach master $sram_masters {
    read_liberty $::env(FLOW_VIEWS)/${master}_TT_1p8V_25C.lib
}
read_verilog $::env(SDF_NETLIST)
link_design $design_name
read_spef $::env(SDF_SPEF)

# Drivers and loads as in the constraints. No clock is defined and no case is
# set, so every arc of the clock root gets its delay from the slews that the
# delay calculator propagates.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------

file delete -force $::env(SDF_FILE)
write_sdf -divider . -digits 4 $::env(SDF_FILE)
if {![file exists $::env(SDF_FILE)] || [file size $::env(SDF_FILE)] == 0} {
    puts "FAIL: no delays written to $::env(SDF_FILE)"
    exit 1
}
puts "sdf: $corner corner written to $::env(SDF_FILE)"

# ----------------------------------------------------------------------------
# Clock arrival at the port registers
# ----------------------------------------------------------------------------

# The mode's constraints come after the delays are written, because their
# cases would close arcs of the clock root. Each register's arrival is that
# of its active edge, midway between early and late, as the port budgets
# take it.
file delete -force $::env(SDF_LATENCY_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDF_MODE_SDC)
if {![info exists core_clock] || [llength [get_clocks -quiet $core_clock]] != 1} {
    puts "FAIL: $::env(SDF_MODE_SDC) names no core clock"
    exit 1
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Ports of the stream, memory, control and status interfaces
set port_inputs {}
foreach port [all_inputs] {
    if {![regexp {^(sys_clk|vid_clk|scan_clk|clk_sel|rst_n|test_mode|scan_en|scan_in\[\d+\])$} [get_full_name $port]]} {
        lappend port_inputs $port
    }
}
set port_outputs {}
foreach port [all_outputs] {
    if {![string match {scan_out*} [get_full_name $port]]} {
        lappend port_outputs $port
    }
}

# Registers by instance, with their clock pins; the SRAM macros are no registers here
array set clock_pin {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_full_name [$pin instance]]
    if {![string match sky130_sram_* [[[$pin instance] cell] name]]} {
        set clock_pin($cell) $pin
    }
}

set port_registers {}
set from_inputs {}
set to_outputs {}
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat -trace_arcs enabled] {
    set cell [get_full_name [$pin instance]]
    if {[info exists clock_pin($cell)]} {
        dict set port_registers $cell 1
        dict set from_inputs $cell 1
    }
}
foreach pin [get_fanin -to $port_outputs -startpoints_only -flat -trace_arcs enabled] {
    set cell [get_full_name [$pin instance]]
    if {[info exists clock_pin($cell)]} {
        dict set port_registers $cell 1
        dict set to_outputs $cell 1
    }
}

set arrivals {}
set missing 0
foreach cell [dict keys $port_registers] {
    set vertex [lindex [$clock_pin($cell) vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {$edge eq "" || ![dict exists $found $core_clock]} {
        incr missing
        continue
    }
    set times [dict values [dict get $found $core_clock]]
    if {[llength $times] != 1} {
        puts "FAIL: $cell has [llength $times] arrivals of $core_clock, one expected"
        exit 1
    }
    lappend arrivals [expr {[lindex $times 0] * 1e9}]
}
if {[llength $arrivals] == 0 || $missing} {
    puts "FAIL: [llength $arrivals] port registers with an arrival of $core_clock, $missing without"
    exit 1
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set budget_mean [mean_clock_arrival $core_clock]

# Arrival at the combiner's output, for runs that time the clock root alone
set root_pin [get_pins -quiet -of_objects [get_nets -quiet core_clk] -filter "direction == output"]
set root_found {}
if {[llength $root_pin] == 1} {
    set root_found [::clock_arrival::at_vertex [lindex [[lindex $root_pin 0] vertices] 0] rise]
}
if {![dict exists $root_found $core_clock]} {
    puts "FAIL: no arrival of $core_clock at the driver of core_clk"
    exit 1
}
set root_arrival [expr {[lindex [dict values [dict get $root_found $core_clock]] 0] * 1e9}]

if {$::env(SDF_LATENCY_AT) eq "ports"} {
    set latency $mean
} else {
    set latency $root_arrival
}
set latency_file [open $::env(SDF_LATENCY_FILE) w]
puts $latency_file [format "+model_latency_ns=%.4f" $latency]
close $latency_file
puts [format "arrival: %s corner, %s, %s at %d port registers (%d from inputs, %d to outputs), mean %.4f ns, min %.4f, max %.4f" \
    $corner [file rootname [file tail $::env(SDF_MODE_SDC)]] $core_clock [llength $arrivals] \
    [dict size $from_inputs] [dict size $to_outputs] \
    $mean $earliest $latest]
puts [format "arrival: mean %.4f ns over every register of %s" $budget_mean $core_clock]
puts [format "arrival: %.4f ns at %s" $root_arrival [get_full_name [lindex $root_pin 0]]]
puts [format "models: %.4f ns late, the arrival at the %s" $latency \
    [expr {$::env(SDF_LATENCY_AT) eq "ports" ? "port registers" : "combiner's output"}]]
