# ----------------------------------------------------------------------------
# write_sdf.tcl : delays of the routed layout at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]

foreach name {SDF_CORNER SDF_NETLIST SDF_SPEF SDF_FILE FLOW_VIEWS} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set corner $::env(SDF_CORNER)
if {![dict exists $corners $corner]} {
    puts "FAIL: no corner $corner, only [dict keys $corners]"
    exit 1
}
foreach file [list $::env(SDF_NETLIST) $::env(SDF_SPEF)] {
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
