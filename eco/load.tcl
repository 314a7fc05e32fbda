# ----------------------------------------------------------------------------
# load.tcl : spliced ECO layout as the database for the final stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

read_views
read_def $build_dir/eco_spliced.def

# The supply rules of the floorplan, for any filler that the final stage adds
add_global_connection -net $power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $power_net  -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}

save_stage 6_eco
