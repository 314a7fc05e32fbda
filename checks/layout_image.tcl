# ----------------------------------------------------------------------------
# layout_image.tcl : picture of a placed or routed layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $::env(FLOW_VIEWS)/$master.lef
}
read_def $::env(IMAGE_DEF)

# The supply straps cover the cells at this scale, so this session, which
# writes nothing back, drops their wiring unless asked to keep it.
if {![info exists ::env(IMAGE_SUPPLY)] || !$::env(IMAGE_SUPPLY)} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            $net destroySWires
        }
    }
}

# With a list of nets, every other net's wiring is dropped, so that those
# nets stand out over the cells
if {[info exists ::env(IMAGE_NETS)] && $::env(IMAGE_NETS) ne ""} {
    set keep {}
    foreach name [split [string trim [read [open $::env(IMAGE_NETS)]]] \n] {
        dict set keep $name 1
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $keep [$net getName]] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

set width 1400
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
# A window in microns, x1 y1 x2 y2, in place of the whole die
set area {}
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
    set area [list -area $::env(IMAGE_AREA)]
}
save_image -width $width {*}$area -display_option {Misc/Instances/Names false} [file normalize $::env(IMAGE_PNG)]
puts "layout picture: $::env(IMAGE_PNG)"
