# ----------------------------------------------------------------------------
# scan_chains.tcl : scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc is_bterm {object} {
    string match *dbBTerm* $object
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the input that a buffer, inverter or clock gate passes on
proc pass_input {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(s?dlclkp)_} $master]} {
        return [$inst findITerm CLK]
    }
    if {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)\w*_\d+$} $master]} {
        return [$inst findITerm A]
    }
    return ""
}

# Driver of an input pin, seen through buffers, inverters and clock gates:
# a port, a cell's output pin, or "" for an undriven or constant net.
proc source_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [net_driver $net]
        if {$driver eq "" || [is_bterm $driver]} {
            return $driver
        }
        set next [pass_input [$driver getInst]]
        if {$next eq "" || $next eq "NULL"} {
            return $driver
        }
        set iterm $next
    }
    return ""
}

# Clock domain of a register: core behind the clock root's combiner, else the
# name of the port that clocks it.
proc clock_domain {inst} {
    global clock_root_combiner
    set clock_pin ""
    foreach name {CLK CLK_N GATE_N} {
        set clock_pin [$inst findITerm $name]
        if {$clock_pin ne "NULL"} {
            break
        }
    }
    if {$clock_pin eq "" || $clock_pin eq "NULL"} {
        return ""
    }
    set source [source_of $clock_pin]
    if {$source eq ""} {
        return ""
    }
    if {[is_bterm $source]} {
        return [$source getName]
    }
    set driver [$source getInst]
    if {[plain_name $driver] eq $clock_root_combiner} {
        return core
    }
    return [plain_name $driver]
}

proc is_register {inst} {
    regexp {__s?e?df[a-z]*_\d+$} [[$inst getMaster] getName]
}

# scan twin of a rising-edge flop, or ""
proc scan_twin {master_name} {
    if {![regexp {^(sky130_fd_sc_hd__)(e?df(xt|xb|rt|rb|st|sb|bb)p_\d+)$} $master_name -> prefix base]} {
        return ""
    }
    set twin ${prefix}s$base
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

# ----------------------------------------------------------------------------
# Registers kept off the chains
# ----------------------------------------------------------------------------

# Both stages of every two-stage synchronizer into the core, found by
# structure: a first stage takes an asynchronous port, a register of another
# clock, or a constant while its reset comes straight from an asynchronous
# port; a second stage takes a first stage's output.
proc find_synchronizers {} {
    global scan_async_ports
    set first {}
    set kept {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![is_register $inst] || [clock_domain $inst] ne "core"} {
            continue
        }
        set data [$inst findITerm D]
        if {$data eq "NULL"} {
            continue
        }
        set source [source_of $data]
        set constant [expr {$source eq "" || (![is_bterm $source] &&
            [string match *__conb_* [[[$source getInst] getMaster] getName]])}]
        set reason ""
        if {$constant} {
            # a reset synchronizer: constant data, reset straight from the port
            set reset_port ""
            foreach pin {RESET_B SET_B} {
                set reset [$inst findITerm $pin]
                if {$reset ne "NULL"} {
                    set reset_source [source_of $reset]
                    if {$reset_source ne "" && [is_bterm $reset_source]} {
                        set reset_port [$reset_source getName]
                    }
                }
            }
            if {$reset_port in $scan_async_ports} {
                set reason "constant input, reset by the port $reset_port"
            }
        } elseif {[is_bterm $source]} {
            if {[$source getName] in $scan_async_ports} {
                set reason "asynchronous port [$source getName]"
            }
        } else {
            set driver [$source getInst]
            if {[is_register $driver] && [clock_domain $driver] ne "core"} {
                set reason "register [plain_name $driver] of [clock_domain $driver]"
            }
        }
        if {$reason ne ""} {
            dict set first $inst "synchronizer first stage: $reason"
        }
    }
    set kept $first
    foreach inst [$block getInsts] {
        if {![is_register $inst] || [dict exists $first $inst]} {
            continue
        }
        set data [$inst findITerm D]
        if {$data eq "NULL"} {
            continue
        }
        set source [source_of $data]
        if {$source ne "" && ![is_bterm $source] && [dict exists $first [$source getInst]]} {
            dict set kept $inst "synchronizer second stage after [plain_name [$source getInst]]"
        }
    }
    return $kept
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Replaces a flop by its scan twin under the same name, pin for pin; scan
# enable goes to the scan enable port, scan data is stitched later.
proc swap_to_scan {inst twin enable_net} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set master [[ord::get_db] findMaster $twin]
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $links {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable_net
    if {$status ni {NONE UNPLACED}} {
        $scan setOrient $orient
        $scan setLocation [$box xMin] [$box yMin]
        $scan setPlacementStatus $status
    }
    return $scan
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Snake through a group: bands from the south up, alternately west to east
# and east to west.
proc snake_order {items band} {
    set ys [lmap item $items {lindex $item 2}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set keyed {}
    foreach item $items {
        lassign $item inst x y
        set row [expr {int(($y - $bottom) / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lmap item $keyed {lindex $item 2}
}

proc output_net {inst} {
    set out [$inst findITerm Q]
    set net [$out getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $out connect $net
    }
    return $net
}

# Gives an output port the net of the register that ends its chain; a tie
# cell that held the port low goes if nothing else uses it.
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

proc drive_port {port_name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {![has_loads $old]} {
            set drivers [lmap iterm [$old getITerms] {$iterm getInst}]
            odb::dbNet_destroy $old
            foreach tie $drivers {
                if {![string match *__conb_* [[$tie getMaster] getName]]} {
                    continue
                }
                set used 0
                foreach iterm [$tie getITerms] {
                    set tie_net [$iterm getNet]
                    if {$tie_net ne "NULL" && [$tie_net getSigType] eq "SIGNAL" && [has_loads $tie_net]} {
                        set used 1
                    }
                }
                if {!$used} {
                    foreach iterm [$tie getITerms] {
                        set tie_net [$iterm getNet]
                        if {$tie_net ne "NULL" && [$tie_net getSigType] eq "SIGNAL"} {
                            odb::dbNet_destroy $tie_net
                        }
                    }
                    odb::dbInst_destroy $tie
                }
            }
        }
    }
    $bterm connect $net
}

proc stitch_chains {registers count band} {
    global scan_in_pattern scan_out_pattern
    set items {}
    foreach inst $registers {
        lappend items [list $inst {*}[centre $inst]]
    }
    set groups [split_groups $items $count]

    # chains numbered west to east by their groups' centres
    set ordered {}
    foreach group $groups {
        set xs [lmap item $group {lindex $item 1}]
        lappend ordered [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $group]
    }
    set ordered [lsort -real -index 0 $ordered]

    set chains {}
    set index 0
    foreach entry $ordered {
        set order [snake_order [lindex $entry 1] $band]
        [[lindex $order 0] findITerm SCD] connect [port_net "$scan_in_pattern\[$index\]"]
        for {set position 1} {$position < [llength $order]} {incr position} {
            set previous [lindex $order $position-1]
            [[lindex $order $position] findITerm SCD] connect [output_net $previous]
        }
        drive_port "$scan_out_pattern\[$index\]" [output_net [lindex $order end]]
        lappend chains $order
        incr index
    }
    return $chains
}

proc write_chains {file chains excluded} {
    global scan_in_pattern scan_out_pattern
    set out [open $file w]
    puts $out "# scan chains of pamba_fbc: shift on scan_clk with scan_en = 1 and test_mode = 1"
    puts $out "# chain INDEX LENGTH INPUT OUTPUT, then one register a line from scan input to scan output"
    set index 0
    foreach order $chains {
        puts $out "chain $index [llength $order] $scan_in_pattern\[$index\] $scan_out_pattern\[$index\]"
        foreach inst $order {
            puts $out "  [plain_name $inst] [[$inst getMaster] getName]"
        }
        incr index
    }
    puts $out "# registers off the chains"
    dict for {name reason} $excluded {
        puts $out "off $name $reason"
    }
    close $out
}

# ----------------------------------------------------------------------------
# Chains as built
# ----------------------------------------------------------------------------

# Source of a net through buffers and inverters: {port NAME count} or
# {cell NAME PIN count}, count being the inverters passed. bufinv is an
# inverter despite its name, so it is matched ahead of the buffers.
proc trace_link {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        if {[is_bterm $driver]} {
            return [list port [$driver getName] $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(inv|clkinv|bufinv)\w*_\d+$} $master]} {
            incr inversions
        } elseif {![regexp {__(buf|clkbuf|dlygate|clkdlybuf)\w*_\d+$} $master]} {
            return [list cell [plain_name $inst] [[$driver getMTerm] getName] $inversions]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none "" $inversions]
}

# Rewrites the chain file for the netlist as it stands: each register line
# gains 1 where an odd number of inverters lies on the way into its scan
# input, and an end line gives the same for the way out to the scan output.
# Returns the number of links that no longer join what the file names.
proc write_built_chains {source_file file} {
    set block [ord::get_db_block]
    set in [open $source_file]
    set lines [split [read $in] "\n"]
    close $in
    set out [open $file w]
    puts $out "# scan chains of pamba_fbc as built: shift on scan_clk with scan_en = 1 and test_mode = 1"
    puts $out "# chain INDEX LENGTH INPUT OUTPUT, then REGISTER MASTER INVERTED from scan input to scan"
    puts $out "# output, then end OUTPUT INVERTED; INVERTED is 1 where the way into that scan input, or"
    puts $out "# out to the scan output, passes an odd number of inverters"
    set problems 0
    set output ""
    set previous ""
    foreach line [concat $lines [list "off"]] {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words] || [string match "#*" [lindex $words 0]]} {
            continue
        }
        set kind [lindex $words 0]
        if {$kind in {chain off} && $output ne ""} {
            set link [trace_link [[$block findBTerm $output] getNet]]
            if {[lrange $link 0 end-1] ne $previous} {
                incr problems
            }
            puts $out "end $output [expr {[lindex $link end] % 2}]"
            set output ""
        }
        switch $kind {
            chain {
                set output [lindex $words 4]
                set previous [list port [lindex $words 3]]
                puts $out [join $words]
            }
            off {
                if {[llength $words] > 1} {
                    puts $out [join $words]
                }
            }
            default {
                set name [lindex $words 0]
                set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
                if {$inst eq "NULL"} {
                    set inst [$block findInst $name]
                }
                set link [trace_link [[$inst findITerm SCD] getNet]]
                if {[lrange $link 0 end-1] ne $previous} {
                    incr problems
                }
                puts $out "  $name [[$inst getMaster] getName] [expr {[lindex $link end] % 2}]"
                set previous [list cell $name Q]
            }
        }
    }
    close $out
    return $problems
}
