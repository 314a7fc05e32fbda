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

set width 1400
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -width $width -display_option {Misc/Instances/Names false} [file normalize $::env(IMAGE_PNG)]
puts "layout picture: $::env(IMAGE_PNG)"
