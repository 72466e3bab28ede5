source flow/session.tcl
source eco/layout/config.tcl

# The start file lists every cell and net of the 1.0 layout, so that each
# stage can tell what the change touched.
proc read_start {} {
    global build start_cells start_nets
    set file [open $build/start.txt]
    while {[gets $file line] >= 0} {
        set rest [lassign $line kind name]
        if {$kind eq "cell"} {
            set start_cells($name) $rest
        } elseif {$kind eq "net"} {
            set start_nets($name) $rest
        }
    }
    close $file
    if {![array size start_cells] || ![array size start_nets]} {
        error "$build/start.txt lists no cells or no nets"
    }
}

proc cell_record {inst} {
    list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set data {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    zlib crc32 $data
}

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

proc is_filler {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# fillers
# Fillers in the given boxes (um, x0 y0 x1 y1) come out for the legalizer, and
# go back under their own names where no new cell landed, so the layout loses
# only the fillers that a new cell covers.
proc take_out_fillers {boxes} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_filler $inst]} {
            continue
        }
        set box [$inst getBBox]
        foreach area $boxes {
            lassign [lmap value $area { expr {round($value * $dbu)} }] left bottom right top
            if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
                lappend fillers [list [$inst getName] {*}[cell_record $inst] [$inst getPlacementStatus] \
                                     [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    return $fillers
}

proc put_back_fillers {fillers new_cells} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set taken {}
    foreach inst $new_cells {
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set removed {}
    foreach filler $fillers {
        lassign $filler name master x y orient status left bottom right top
        set covered 0
        foreach box $taken {
            lassign $box start low end high
            if {$right > $start && $left < $end && $top > $low && $bottom < $high} {
                set covered 1
                break
            }
        }
        if {$covered} {
            lappend removed $filler
            continue
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setOrigin $x $y
        $inst setPlacementStatus $status
    }
    return $removed
}

# Every placed cell but the given ones is locked while the legalizer runs,
# and gets its own status back afterwards.
proc legalize {movable} {
    set keep [dict create]
    foreach inst $movable {
        dict set keep $inst 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $keep $inst] && [$inst isPlaced]} {
            lappend locked $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $locked {
        $inst setPlacementStatus $status
    }
}

proc report_fillers {file fillers} {
    set handle [open $file w]
    foreach filler $fillers {
        puts $handle [lrange $filler 0 2]
    }
    close $handle
}

# routing of the given nets alone, within an incremental global route
# Their old wires go, and the router lays new ones from the incremental
# global route. It may still move the wires of neighbours to make way.
proc route_nets {nets report} {
    global routing
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    lassign [split $routing(signal) -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $report -verbose 1
}

proc wire_signatures {} {
    set signatures [dict create]
    foreach net [signal_nets] {
        dict set signatures [$net getName] [wire_signature $net]
    }
    return $signatures
}

# scan chains
# Each chain is followed from its scan input through buffers and inverters
# to the scan input of the next flop, up to its scan output.
proc scan_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
        set net [$port getNet]
        set members {}
        set inverters 0
        while {1} {
            set found {}
            set queue [list $net 0]
            while {[llength $queue]} {
                set queue [lassign $queue next inverted]
                foreach bterm [$next getBTerms] {
                    if {[$bterm getName] eq "scan_out\[$index\]"} {
                        lappend found port $inverted
                    }
                }
                foreach iterm [$next getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                        lappend found $inst $inverted
                    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal]} {
                                lappend queue [$output getNet] [expr {$inverted ^ [string match INV* $master]}]
                            }
                        }
                    }
                }
            }
            if {[llength $found] != 2} {
                error "scan chain $index splits or breaks after [llength $members] flops"
            }
            lassign $found next inverted
            incr inverters $inverted
            if {$next eq "port"} {
                break
            }
            if {[llength $members] > 100000} {
                error "scan chain $index runs in a loop"
            }
            lappend members $next
            set net [[$next findITerm QN] getNet]
        }
        if {![llength $members]} {
            error "scan chain $index holds no flop"
        }
        lappend chains [list $index [clock_port [[[lindex $members 0] findITerm CLK] getNet]] $members $inverters]
    }
    if {![llength $chains]} {
        error "the design has no scan_in ports"
    }
    return $chains
}

proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set next NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    error "no clock port drives net [$net getName]"
}

# chain report in the form that the scan shift check reads
proc write_chains {file} {
    set handle [open $file w]
    foreach chain [scan_chains] {
        lassign $chain index clock members inverters
        if {$inverters % 2} {
            error "scan chain $index passes an odd number of inverters"
        }
        puts $handle "chain $index $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    }
    close $handle
}
