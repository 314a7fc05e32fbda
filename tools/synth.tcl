# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of pamba_fbc at the slow corner
# ----------------------------------------------------------------------------

# Arguments, as name=value words
array set option {top pamba_fbc lanes {} stages {} threads 4}
foreach word $argv {
    set split [string first = $word]
    if {$split < 1} { error "synth.tcl: expected name=value, got '$word'" }
    set option([string range $word 0 $split-1]) [string range $word $split+1 end]
}
foreach name {out reports files sdc lib sram_libs tech_lef cell_lef platform_config} {
    if {![info exists option($name)]} { error "synth.tcl: $name=... is missing" }
}

set_thread_count $option(threads)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Cells first, since the first library gives the units; the SRAM views follow
read_liberty $option(lib)
read_liberty {*}$option(sram_libs)

# The platform's list of cells barred from sky130hd designs
set channel [open $option(platform_config)]
set text    [string map [list "\\\n" " "] [read $channel]]
close $channel
set dont_use {}
foreach {line cells} [regexp -all -inline -line {^\s*export\s+DONT_USE_CELLS\s*\+?=(.*)$} $text] {
    lappend dont_use {*}$cells
}
if {![llength $dont_use]} { error "synth.tcl: no DONT_USE_CELLS in $option(platform_config)" }
set_dont_use $dont_use

# Wires from the technology LEF, not from a wire-load model
read_lef -tech    $option(tech_lef)
read_lef -library $option(cell_lef)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so that the netlist pairs with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set channel [open $option(files)]
set sources {}
set includes {}
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match "+incdir+*" $line]} {
        lappend includes [string range $line 8 end]
    } else {
        lappend sources $line
    }
}
close $channel

set rtl_options [list -top $option(top)]
foreach folder $includes { lappend rtl_options -include $folder }
if {$option(lanes) ne ""} { lappend rtl_options -parameter LANES=$option(lanes) }
read_rtl {*}$rtl_options {*}$sources

# Mode A constraints, which source /opt/signoff/sdc.tcl
read_sdc -read_dir /opt/signoff $option(sdc)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

if {$option(stages) ne ""} {
    synthesize -stages $option(stages)
} else {
    synthesize
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

file mkdir $option(reports)
report_results                        > $option(reports)/results.txt
report_estimate -path_count 4         > $option(reports)/estimate.txt
report_cell_usage -flat               > $option(reports)/cell_usage.txt
report_checks -path_count 200         > $option(reports)/checks_mode_a.txt
report_check_types                    > $option(reports)/check_types.txt
report_self_check                     > $option(reports)/self_check.txt

# Cell counts, and flip-flops by top-level instance
set count(total)    0
set count(buffers)  0
set count(ties)     0
set count(flops)    0
set count(latches)  0
set count(macros)   0
set area(total)     0.0
set area(macros)    0.0
array set unit_flops {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set size   [get_property $cell area]
    incr count(total)
    set area(total) [expr {$area(total) + $size}]
    if {[string match sky130_sram_* $master]} {
        incr count(macros)
        set area(macros) [expr {$area(macros) + $size}]
    } elseif {[get_property $cell is_buffer]} {
        incr count(buffers)
    } elseif {[string match *__conb_* $master]} {
        incr count(ties)
    } elseif {[regexp {__s?e?df} $master]} {
        incr count(flops)
        set name [get_name $cell]
        set unit [expr {[string first . $name] < 0 ? "(top)" : [lindex [split $name .] 0]}]
        if {![info exists unit_flops($unit)]} { set unit_flops($unit) 0 }
        incr unit_flops($unit)
    } elseif {[regexp {__s?dl[^y]} $master]} {
        incr count(latches)
    }
}
set count(logic) [expr {$count(total) - $count(buffers) - $count(ties) - $count(macros)}]

set channel [open $option(reports)/cells.txt w]
puts $channel [format "%-40s %10s" "lanes" [expr {$option(lanes) eq "" ? "default" : $option(lanes)}]]
puts $channel [format "%-40s %10d" "cells" $count(total)]
puts $channel [format "%-40s %10d" "logic cells (buffers, ties, macros aside)" $count(logic)]
puts $channel [format "%-40s %10d" "buffers" $count(buffers)]
puts $channel [format "%-40s %10d" "ties" $count(ties)]
puts $channel [format "%-40s %10d" "flip-flops" $count(flops)]
puts $channel [format "%-40s %10d" "latches and clock gates" $count(latches)]
puts $channel [format "%-40s %10d" "macros" $count(macros)]
puts $channel [format "%-40s %10.0f" "cell area, um2 (macros aside)" [expr {$area(total) - $area(macros)}]]
puts $channel [format "%-40s %10.0f" "macro area, um2" $area(macros)]
puts $channel ""
puts $channel "flip-flops by top-level instance"
foreach unit [lsort [array names unit_flops]] {
    puts $channel [format "  %-38s %10d" $unit $unit_flops($unit)]
}
close $channel

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_netlist $option(out)
