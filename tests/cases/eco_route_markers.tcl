# ----------------------------------------------------------------------------
# eco_route_markers.tcl : marker reader of the ECO routing step on bad reports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. eco markers.tcl]

set work [lindex $argv 0]
file mkdir $work
set names [dict create net:eco_net 1 inst:eco_gate 1]

# name, report text, expected own markers or an error
set cases {
    {held alone} "violation type: Off Grid\n\tsrcs: net:clock_trunk_1_out\n\tbbox = (1.0, 2.0) - (3.0, 4.0) on Layer met3\n" 0
    {on an ECO net} "violation type: Metal Spacing\n\tsrcs: net:VPWR net:eco_net\n\tbbox = (1.0, 2.0) - (3.0, 4.0) on Layer met1\n" 1
    {on an ECO cell} "violation type: Short\n\tsrcs: inst:eco_gate\n\tbbox = (1.0, 2.0) - (3.0, 4.0) on Layer li1\n" 1
    {without sources} "violation type: Min Width\n\tsrcs: \n\tbbox = (1.0, 2.0) - (3.0, 4.0) on Layer met2\n" 1
    {unparsed line} "violation type: Min Width\n\tsources net:eco_net\n" error
}

set failures 0
set index 0
foreach {name text expected} $cases {
    set path $work/case[incr index].rpt
    set out [open $path w]
    puts -nonewline $out $text
    close $out
    if {[catch {route_markers $path $names} result]} {
        set outcome error
    } else {
        set outcome [llength [lindex $result 0]]
    }
    puts "  $name: $outcome"
    if {$outcome ne $expected} {
        puts "test-eco-route-markers: $name gave $outcome, $expected expected"
        incr failures
    }
}
if {$failures} {
    puts "test-eco-route-markers: FAIL, $failures cases"
    exit 1
}
puts "test-eco-route-markers: pass, markers on ECO nets, ECO cells or without sources and unparsed lines are caught"
