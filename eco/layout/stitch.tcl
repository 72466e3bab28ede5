set corners ss
source eco/layout/session.tcl
open_stage 2_place
read_start
set ::clock_tree_built 1
read_constraints $eco1(constraints)/func.sdc
read_spef $eco1(start_spef)

set block [ord::get_db_block]

# new flops
set flops {}
foreach inst [$block getInsts] {
    if {![info exists start_cells([$inst getName])] && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {![llength $flops]} {
    error "no new scan flop"
}

# A scan or clock pin that the edit tied gives up its tie cell, when that
# cell is new and drives nothing else.
proc free_pin {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $iterm disconnect
    if {[info exists ::start_nets([$net getName])]} {
        return
    }
    set drivers {}
    set loads 0
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            lappend drivers [$other getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} {
        return
    }
    foreach driver $drivers {
        if {![string match TIE* [[$driver getMaster] getName]] || [info exists ::start_cells([$driver getName])]} {
            error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] was driven by [$driver getName]"
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}

proc distance {first second} {
    lassign $first x0 y0
    lassign $second x1 y1
    expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

proc um {value} {
    format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# leaves of the scan enable tree, with the inversions from the port
proc enable_leaves {} {
    set leaves {}
    set queue [list [[[ord::get_db_block] findBTerm scan_en] getNet] 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        set enables 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet] [expr {$inverted ^ [string match INV* $master]}]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* $master]} {
                incr enables
            }
        }
        if {$enables} {
            lappend leaves $net $inverted
        }
    }
    return $leaves
}

# the clock port behind a net, through buffers alone; none behind a gate
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set report [open $reports/stitch.txt w]
foreach flop $flops {
    set name [$flop getName]
    set spot [pin_place [$flop findITerm CLK]]
    foreach pin {SI SE CLK} {
        free_pin [$flop findITerm $pin]
    }
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan]
        [$flop findITerm QN] connect $output
    }

    # chain link
    # The flop goes between the two neighbours of one chain whose link it
    # lengthens least.
    set best {}
    set cost inf
    foreach chain [scan_chains] {
        lassign $chain index clock members
        if {$clock ne $eco1(chain_clock)} {
            continue
        }
        foreach first [lrange $members 0 end-1] second [lrange $members 1 end] {
            set a [pin_place [$first findITerm CLK]]
            set b [pin_place [$second findITerm CLK]]
            set extra [expr {[distance $a $spot] + [distance $spot $b] - [distance $a $b]}]
            if {$extra < $cost} {
                set cost $extra
                set best [list $index [llength $members] $first $second]
            }
        }
    }
    if {![llength $best]} {
        error "no $eco1(chain_clock) chain for $name"
    }
    lassign $best index length first second
    set link [[$second findITerm SI] getNet]
    [$second findITerm SI] disconnect
    [$flop findITerm SI] connect $link
    [$second findITerm SI] connect $output
    puts $report "chain $index ($eco1(chain_clock)): $name between [$first getName] and [$second getName],\
        [um $cost] um more wire, length $length to [expr {$length + 1}]"

    # scan enable
    set best {}
    set cost inf
    foreach {net inverted} [enable_leaves] {
        set loads [sinks $net]
        if {$inverted || $loads >= $eco1(fanout_limit)} {
            continue
        }
        foreach iterm [$net getITerms] {
            set gap [distance [pin_place $iterm] $spot]
            if {$gap < $cost} {
                set cost $gap
                set best [list $net $loads]
            }
        }
    }
    if {![llength $best]} {
        error "no scan enable leaf with room for $name"
    }
    lassign $best net loads
    [$flop findITerm SE] connect $net
    puts $report "scan enable: [$net getName], driven by [[[$net getFirstOutput] getInst] getName],\
        [um $cost] um away, fan-out $loads to [expr {$loads + 1}]"

    # clock
    # The flop's registers on both sides in its own clock set the insertion
    # delay that its leaf should have, so that its paths keep the skew they
    # were timed on.
    set registers [get_fanin -to [get_pins $name/D] -startpoints_only]
    foreach pin [get_fanout -from [get_pins $name/QN] -endpoints_only] {
        set register [get_property [get_property $pin instance] full_name]
        foreach clock [get_pins -quiet $register/CLK] {
            lappend registers $clock
        }
    }
    set arrivals {}
    foreach pin $registers {
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {[get_property $pin is_register_clock] && $eco1(chain_clock) in $clocks && [get_full_name $pin] ne "$name/CLK"} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $arrivals]} {
        error "no register drives or takes $name"
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    set best {}
    set cost inf
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [clock_root $net] ne $eco1(chain_clock) || [llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        set latency 0.0
        set gap inf
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                incr loads
                set pin [get_pins [[$iterm getInst] getName]/CLK]
                set latency [expr {$latency + [get_property $pin arrival_max_rise]}]
                set gap [expr {min($gap, [distance [pin_place $iterm] $spot])}]
            }
        }
        if {!$loads || [sinks $net] >= $eco1(fanout_limit)} {
            continue
        }
        set latency [expr {$latency / $loads}]
        if {abs($latency - $target) <= $eco1(latency_window) && $gap < $cost} {
            set cost $gap
            set best [list $net [sinks $net] $latency]
        }
    }
    if {![llength $best]} {
        error "no clock leaf with room within $eco1(latency_window) ps of [format %.1f $target] ps for $name"
    }
    lassign $best net loads latency
    [$flop findITerm CLK] connect $net
    puts $report [format "clock: %s, driven by %s, %s um away, fan-out %d to %d, insertion %.1f ps against %.1f ps\
        at %d registers of the flop (SS)" [$net getName] [[[$net getFirstOutput] getInst] getName] [um $cost] \
                      $loads [expr {$loads + 1}] $latency $target [llength $arrivals]]
}
close $report

write_chains $reports/scan_chains.txt

save_stage 3_stitch
