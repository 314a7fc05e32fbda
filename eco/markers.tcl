# ----------------------------------------------------------------------------
# markers.tcl : router markers split into the ECO's and the held nets'
# ----------------------------------------------------------------------------

# Returns the markers that name an ECO net or cell, or name nothing, and the
# count of those between held nets alone. Any other line stops the reader.
proc route_markers {path eco_names} {
    set report [open $path]
    set markers 0
    set held 0
    set own {}
    set type ""
    while {[gets $report line] >= 0} {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            set type [string trim [string range $line 15 end]]
            incr markers
        } elseif {[string match "srcs:*" $line]} {
            set sources [string trim [string range $line 5 end]]
            set mine [expr {$sources eq ""}]
            foreach source [split $sources] {
                if {[dict exists $eco_names $source]} {
                    set mine 1
                }
            }
            if {$mine} {
                lappend own "$type: $sources"
            } else {
                incr held
            }
        } elseif {$line ne "" && ![string match "bbox*" $line]} {
            close $report
            error "unparsed line in the router's marker report: $line"
        }
    }
    close $report
    if {$markers != [llength $own] + $held} {
        error "[expr {$markers - [llength $own] - $held}] markers without sources"
    }
    return [list $own $held]
}
