# ----------------------------------------------------------------------------
# power_groups.tcl : workload power by group in one mode and corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach name {FLOW_VIEWS POWER_DEF POWER_SPEF POWER_SDC POWER_MODE POWER_CORNER POWER_ACTIVITY POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode $::env(POWER_MODE)
if {$mode ni {mode_a mode_b}} {
    fail "mode $mode: give mode_a or mode_b"
}
set corner $::env(POWER_CORNER)
if {$corner ni {typical fast}} {
    fail "corner $corner: give typical or fast"
}
foreach file [list $::env(POWER_DEF) $::env(POWER_SPEF) $::env(POWER_SDC) $::env(POWER_ACTIVITY)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
set out $::env(POWER_OUT)
file mkdir $out
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $::env(FLOW_VIEWS)/$master.lef
}
read_def $::env(POWER_DEF)
set cell_lib $cell_lib_dir/[dict get $view_corners $corner]
read_liberty $cell_lib

# The SRAM views are read from copies whose read arcs are combinational.
# With the falling-edge arcs the timer drops the annotated activity of the
# read data. The kit has the typical view only, so the fast session reads it
# too and its SRAM figures stay at 1.8 V until the tables scale them.
set power_views [file join $out views]
file mkdir $power_views
foreach master $sram_masters {
    set view ${master}_TT_1p8V_25C.lib
    set handle [open $::env(FLOW_VIEWS)/$view]
    set text [read $handle]
    close $handle
    if {![regsub -all {timing_type\s*:\s*falling_edge\s*;} $text {timing_type : combinational;} text]} {
        fail "$view has no falling-edge read arcs"
    }
    set handle [open $power_views/$view w]
    puts -nonewline $handle $text
    close $handle
    read_liberty $power_views/$view
}

# supply of each library
proc nominal_voltage {path} {
    set handle [open $path]
    set head [read $handle 65536]
    close $handle
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage]} {
        fail "no nom_voltage in $path"
    }
    return $voltage
}
puts [format "corner: %s %s cells %.3f V srams %.3f V" $corner [file rootname [file tail $cell_lib]] \
    [nominal_voltage $cell_lib] [nominal_voltage $power_views/[lindex $sram_masters 0]_TT_1p8V_25C.lib]]

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# Clocks stop at the read data, which the combinational arcs would otherwise
# carry into the logic behind the SRAMs.
set srams [get_cells -filter "ref_name =~ sky130_sram_*" *]
if {[llength $srams] != 11} {
    fail "[llength $srams] SRAM macros, not 11"
}
set_sense -type clock -stop_propagation [get_pins -of_objects $srams -filter "direction == output"]

read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF

foreach master $sram_masters {
    puts "sram: $master [llength [get_cells -filter "ref_name == $master" *]]"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

namespace eval ::so {}
source $::env(POWER_ACTIVITY)
if {![array exists ::so::activity] || ![info exists ::so::activity(sys_clk)] || ![info exists ::so::activity(vid_clk)]} {
    fail "$::env(POWER_ACTIVITY) gives no activity of sys_clk and vid_clk"
}

proc activity_key {object} {
    string map {\\ {} / .} [get_full_name $object]
}

# Mode B carries the workload over cycle for cycle: every pin keeps its duty
# and toggles as often per core_clk cycle as in the run on sys_clk. That
# holds for the clock pins behind the clock gates too, whose gates open in
# the same cycles. A pin on a clock with no measured activity takes the rate
# and duty measured at that clock's port, and a pin that the mode holds
# constant (the closed sys_clk gate) does not toggle.
set sys_period [get_property [get_clocks sys_clk] period]
set vid_period [get_property [get_clocks vid_clk] period]
set scale [expr {$sys_period / $vid_period}]
set carried {}
if {$mode eq "mode_b"} {
    set states {}
    foreach pin [get_pins -hierarchical *] {
        lappend states [list $pin [sta::pin_sim_logic_value $pin] [lmap clock [get_property $pin clocks] { get_name $clock }]]
    }
    foreach state $states {
        lassign $state pin value clocks
        set key [activity_key $pin]
        if {$value in {0 1}} {
            sta::set_power_pin_activity $pin 0 $value
            dict incr carried constant
        } elseif {[llength $clocks] && ![info exists ::so::activity($key)]} {
            lassign $::so::activity([lindex $clocks 0]) density duty
            sta::set_power_pin_activity $pin $density $duty
            dict incr carried clock
        } elseif {[info exists ::so::activity($key)]} {
            lassign $::so::activity($key) density duty
            sta::set_power_pin_activity $pin [expr {$density * $scale}] $duty
            dict incr carried scaled
        }
    }
    foreach port [get_ports -filter "direction == input" *] {
        set key [activity_key $port]
        if {[info exists ::so::activity($key)] && [get_full_name $port] ni {sys_clk vid_clk scan_clk}} {
            lassign $::so::activity($key) density duty
            sta::set_power_input_port_activity $port [expr {$density * $scale}] $duty
        }
    }
    puts [format "activity: mode_b scale %.5f (%.3f / %.3f ns), pins %s" $scale $sys_period $vid_period $carried]
}

# Each change of activity starts the propagation afresh, so the origins are
# read only once every pin is set.
set origins {}
foreach pin [get_pins -hierarchical *] {
    dict incr origins [lindex [get_property $pin activity] 2]
}
puts "activity: origins $origins"
set pins [tcl::mathop::+ {*}[dict values $origins]]
set measured [expr {[dict exists $origins user] ? [dict get $origins user] : 0}]
if {$measured < 0.99 * $pins} {
    fail "$measured of $pins pins carry the workload's activity, under 99%"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set scene [sta::cmd_scene]
report_power -digits 6

# report_power takes its clock group from the timer's clock network, which
# ignores the stop at the read data. The cells there that no clock reaches
# are counted again, to be moved to the other logic. The clock gates are
# counted apart, wherever report_power put them.
proc is_gate {master} {
    string match sky130_fd_sc_hd__sdlclkp_* $master
}

proc add_power {sums inst} {
    lmap sum $sums power [sta::instance_power $inst $::scene] { expr {$sum + $power} }
}

set moved {}
set tree {}
set sums {0 0 0 0}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {![sta::is_clock $pin]} {
        continue
    }
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    if {[string match sky130_sram_* $master] || [is_gate $master]} {
        continue
    }
    if {[llength [get_property $pin clocks]]} {
        dict set tree [get_full_name $inst] $inst
    } elseif {![dict exists $moved $inst]} {
        dict set moved $inst 1
        set sums [add_power $sums $inst]
    }
}
set tree [dict filter $tree script {name inst} { expr {![dict exists $moved $inst]} }]
puts [format "power: %s clock network without a clock %d cells %s" $mode [dict size $moved] $sums]

# gates on the clock network sit in report_power's clock group, others
# among the registers
set gates [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]
set gate_sums {network {0 0 0 0} registers {0 0 0 0}}
set gate_counts {network 0 registers 0}
foreach gate $gates {
    set side registers
    foreach pin [get_pins -of_objects $gate -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            set side network
        }
    }
    dict set gate_sums $side [add_power [dict get $gate_sums $side] $gate]
    dict incr gate_counts $side
}
foreach side {network registers} {
    puts [format "power: %s clock gates in the %s group %d cells %s" $mode \
        [expr {$side eq "network" ? "clock" : "register"}] [dict get $gate_counts $side] [dict get $gate_sums $side]]
}

set root_sums {0 0 0 0}
set root_count 0
dict for {name inst} $tree {
    if {[regexp {^u_clock_root[./]} [string map {\\ {}} $name]]} {
        set root_sums [add_power $root_sums $inst]
        incr root_count
    }
}
puts [format "power: %s clock root %d cells %s" $mode $root_count $root_sums]
puts [format "power: %s periods sys_clk %.3f vid_clk %.3f core_clk %.3f" $mode $sys_period $vid_period \
    [expr {$mode eq "mode_a" ? $sys_period : $vid_period}]]

# ----------------------------------------------------------------------------
# Cells of each group
# ----------------------------------------------------------------------------

# Registers leave out every latch gate, those of the clock root included.
set registers {}
foreach register [all_registers -cells] {
    if {![regexp {__s?dlclkp_} [get_property $register ref_name]]} {
        lappend registers $register
    }
}
set register_names {}
foreach register $registers {
    dict set register_names [get_full_name $register] 1
}

set counts {srams 0 gates 0 tree 0 registers 0 other 0 physical 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[string match sky130_sram_* $master]} {
        dict incr counts srams
    } elseif {[is_gate $master]} {
        dict incr counts gates
    } elseif {[dict exists $tree $name]} {
        dict incr counts tree
    } elseif {[dict exists $register_names $name]} {
        dict incr counts registers
    } elseif {[regexp {__(fill|decap|tapvpwrvgnd|diode)_} $master]} {
        dict incr counts physical
    } else {
        dict incr counts other
    }
}
puts "cells: $mode $counts"

# ----------------------------------------------------------------------------
# Registers' clock pins
# ----------------------------------------------------------------------------

# A second pass holds every register's data pins still, so what is left of
# its internal power is what its clock pin draws.
set table {}
set data_pins {}
foreach register $registers {
    set q_density 0
    set clock_density 0
    set enable -
    foreach pin [get_pins -of_objects $register] {
        set name [get_property $pin lib_pin_name]
        lassign [get_property $pin activity] density duty
        switch -- $name {
            CLK - CLK_N { set clock_density $density }
            Q           { set q_density $density }
            DE          { set enable $duty }
        }
        if {$name ni {CLK CLK_N}} {
            lappend data_pins $pin
        }
    }
    set toggles [expr {$clock_density > 0 ? $q_density / ($clock_density / 2.0) : 0}]
    lappend table [list [string map {\\ {}} [get_full_name $register]] [get_property $register ref_name] \
        $toggles $enable [lindex [sta::instance_power $register $scene] 0]]
}
set_power_activity -pins $data_pins -density 0 -duty 0

set handle [open [file join $out $mode.registers.tsv] w]
puts $handle "register\tcell\tq_toggles_per_cycle\tenable_duty\tinternal_w\tclock_pin_w"
foreach register $registers row $table {
    puts $handle [join [concat $row [lindex [sta::instance_power $register $scene] 0]] \t]
}
close $handle
puts "registers: $mode [llength $registers] written"
puts "power groups: done"
