# ----------------------------------------------------------------------------
# write_sdf.tcl : layout delays and mean clock arrival at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]

foreach name {SDF_CORNER SDF_NETLIST SDF_SPEF SDF_FILE FLOW_VIEWS SDF_MODE_SDC SDF_LATENCY_FILE SDF_LATENCY_AT} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set corner $::env(SDF_CORNER)
if {$::env(SDF_LATENCY_AT) ni {registers root}} {
    puts "FAIL: SDF_LATENCY_AT is $::env(SDF_LATENCY_AT), not registers or root"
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

# Without a file name the session only measures the clock arrival
if {$::env(SDF_FILE) ne ""} {
    file delete -force $::env(SDF_FILE)
    write_sdf -divider . -digits 4 $::env(SDF_FILE)
    if {![file exists $::env(SDF_FILE)] || [file size $::env(SDF_FILE)] == 0} {
        puts "FAIL: no delays written to $::env(SDF_FILE)"
        exit 1
    }
    puts "sdf: $corner corner written to $::env(SDF_FILE)"
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# The mode's constraints come after the delays are written, because their
# cases would close arcs of the clock root. The port budgets count from the
# mean clock arrival over every register of the core clock, which the
# sign-off's own procedure measures: each register's active edge, midway
# between early and late, clock gates and the SRAM macros left out.
set ::clock_tree_built 1
read_sdc $::env(SDF_MODE_SDC)
if {![info exists core_clock] || [llength [get_clocks -quiet $core_clock]] != 1} {
    puts "FAIL: $::env(SDF_MODE_SDC) names no core clock"
    exit 1
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set all [::clock_arrival::latencies $sram_masters]
if {![dict exists $all $core_clock]} {
    puts "FAIL: no register arrival of $core_clock"
    exit 1
}
set arrivals {}
dict for {pin corners} [dict get $all $core_clock] {
    if {[dict size $corners] != 1} {
        puts "FAIL: [get_full_name $pin] has [dict size $corners] arrivals of $core_clock, one expected"
        exit 1
    }
    lappend arrivals [expr {[lindex [dict values $corners] 0] * 1e9}]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]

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

if {$::env(SDF_LATENCY_AT) eq "registers"} {
    set latency $mean
} else {
    set latency $root_arrival
}
set latency_file [open $::env(SDF_LATENCY_FILE) a]
puts $latency_file [format "+%s_latency_ns=%.4f" $core_clock $latency]
close $latency_file
set mode [file rootname [file tail $::env(SDF_MODE_SDC)]]
puts [format "arrival: %s corner, %s, %s at %d registers, mean %.4f ns, min %.4f, max %.4f" \
    $corner $mode $core_clock [llength $arrivals] $mean $earliest $latest]
puts [format "arrival: %s corner, %s, %.4f ns at %s" $corner $mode $root_arrival [get_full_name [lindex $root_pin 0]]]
puts [format "models: %s %.4f ns late, the arrival at the %s" $core_clock $latency \
    [expr {$::env(SDF_LATENCY_AT) eq "registers" ? "registers" : "combiner's output"}]]
