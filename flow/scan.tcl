# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap, first placement and chain stitching
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

set_thread_count $thread_count
open_stage 1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Registers kept off the chains
# ----------------------------------------------------------------------------

set excluded [dict create]
foreach inst [$block getInsts] {
    if {[is_register $inst] && [string match $clock_root_pattern [plain_name $inst]]} {
        dict set excluded [plain_name $inst] "clock root register on [clock_domain $inst]"
    }
}
dict for {inst reason} [find_synchronizers] {
    dict set excluded [plain_name $inst] $reason
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set enable_net [port_net $scan_enable_port]
set registers {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} {
        continue
    }
    set name [plain_name $inst]
    if {[dict exists $excluded $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set twin [scan_twin $master]
    if {$twin eq ""} {
        dict set excluded $name "no scan twin for $master"
        continue
    }
    lappend registers [swap_to_scan $inst $twin $enable_net]
}
global_connect
stage_log "[llength $registers] registers swapped for scan twins, [dict size $excluded] kept off the chains"
dict for {name reason} $excluded {
    stage_log "  off the chains: $name ($reason)"
}

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

set_placement_padding -masters $padding_masters -left 1 -right 1
global_placement -density $scan_place_density

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set chains [stitch_chains $registers $scan_chain_count [expr {round($scan_band_height * $dbu)}]]
write_chains $build_dir/scan_chains.txt $chains $excluded
set lengths [lmap chain $chains {llength $chain}]
stage_log "$scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] registers"

save_stage 2_scan
