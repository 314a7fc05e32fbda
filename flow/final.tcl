# ----------------------------------------------------------------------------
# final.tcl : fillers, final database, netlist, parasitics and GDS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

set_thread_count $route_thread_count
open_stage 6_eco 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $filler_masters
global_connect
if {$density_fill} {
    density_fill -rules $fill_rules
}
check_placement

# ----------------------------------------------------------------------------
# Database, netlist and chains
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 7_final
write_verilog $build_dir/7_final.v
write_verilog -include_pwr_gnd $build_dir/7_final.pwr.v
write_sdc $build_dir/7_final.sdc
set broken [write_built_chains $build_dir/6_eco.scan_chains.txt $build_dir/7_final.chains.txt]
stage_log "scan chains as built in $build_dir/7_final.chains.txt, $broken links broken"
if {$broken} {
    error "$broken scan chain links no longer join what the chain file names"
}

# ----------------------------------------------------------------------------
# Router checks
# ----------------------------------------------------------------------------

drt::check_drc -output_file $build_dir/7_final.drc.rpt
set faults [check_wiring]
set report [open $build_dir/7_final.wiring.rpt w]
puts $report "wiring faults $faults"
close $report
stage_log "wiring faults: $faults"
check_antennas -report_file $build_dir/7_final.antenna.rpt

# ----------------------------------------------------------------------------
# Parasitics by corner
# ----------------------------------------------------------------------------

# These estimates serve this stage's report alone. The router's extractor
# gives about 10% more wire capacitance than sign-off's, so the parasitics of
# the final views come from flow/extract.tcl.
dict for {corner rules} $corner_rc_rules {
    extract_parasitics -ext_model_file $rc_rules_dir/$rules
    write_spef $build_dir/7_final.$corner.router.spef
}
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build_dir/7_final.$corner.router.spef
}
report_setup "extracted"
report_hold "extracted"
report_utilization "final"

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

set lefs [list $tech_lef $cell_lef]
set gds_files [list $cell_gds]
foreach master $sram_masters {
    lappend lefs $views_dir/$master.lef
    lappend gds_files $sram_kit_dir/gds/$master.gds
}
exec klayout -zz -r [file join [file dirname [info script]] gds_merge.py] \
    -rd tech=$klayout_tech \
    -rd def_file=[file normalize $build_dir/7_final.def] \
    -rd lefs=[join [lmap file $lefs {file normalize $file}] ,] \
    -rd gds=[join [lmap file $gds_files {file normalize $file}] ,] \
    -rd out=[file normalize $build_dir/7_final.gds] >@ stdout 2>@ stderr
