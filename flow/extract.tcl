# ----------------------------------------------------------------------------
# extract.tcl : parasitics of the final layout, one corner a session
# ----------------------------------------------------------------------------

# The router's own extractor gave about 10% more wire capacitance than
# OpenROAD with the same rules (1375 against 1255 pF at the slow corner), so
# the final parasitics are extracted here, from the final DEF.

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(FLOW_BUILD)
set views_dir $::env(FLOW_VIEWS)
set corner    $::env(EXTRACT_CORNER)
set stage     7_final
if {[info exists ::env(EXTRACT_STAGE)] && $::env(EXTRACT_STAGE) ne ""} {
    set stage $::env(EXTRACT_STAGE)
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $views_dir/$master.lef
}
read_def $build_dir/$stage.def

# Contact and via resistances in ohms, the kit's nominal figures; the
# platform's technology LEF leaves them out
foreach {layer ohms} {
    mcon  9.3
    via   4.5
    via2  3.41
    via3  3.41
    via4  0.38
} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rc_rules_dir/[dict get $corner_rc_rules $corner]
write_spef $build_dir/$stage.$corner.spef
puts "flow: $corner parasitics in $build_dir/$stage.$corner.spef"
