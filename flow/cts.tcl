set corners {ss ff}
source flow/session.tcl
open_stage 8_detail
read_constraints $design(func_sdc)
set_routing_layers -signal $routing(signal) -clock $routing(clock)
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

set block [ord::get_db_block]

# port buffers
# Every port that meets logic directly gets a buffer of its own, since a
# port must see a buffer and nothing else. Clock ports get theirs from the
# tree.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} {
        continue
    }
    set iterms [$net getITerms]
    set buffered 0
    if {[llength $iterms] == 1} {
        set master [[[lindex $iterms 0] getInst] getMaster]
        set buffered [string match BUF* [$master getName]]
    }
    if {!$buffered} {
        insert_buffer -net [$net getName] -buffer_cell $cts(port_buffer) -buffer_name port_buffer -net_name port_net
        incr port_buffers
    }
}
puts "port buffers: [expr {[info exists port_buffers] ? $port_buffers : 0}]"

# Timing repair takes out buffers that it finds of no use, port buffers
# among them, so they are kept from it.
set_dont_touch [get_cells port_buffer*]
detailed_placement

# The SRAM clock pins come off the clock before the tree is built, because
# the builder would give them a macro tree of their own that arrives far
# from the registers. They join the register tree again afterwards.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm $cts(macro_clock_pin)]
        lappend memories $pin [[$pin getNet] getName]
        $pin disconnect
    }
}

# clock wires
lassign $cts(ndr) rule width spacing
create_ndr -name $rule -width *$width -spacing *$spacing

clock_tree_synthesis -buf_list $cts(buffers) -max_skew $cts(max_skew) -max_slew $cts(max_slew) -apply_ndr none

# A net of the register tree whose root is the port net itself, with no
# clock gate on the way, is a leaf that can take a macro.
proc clock_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return ""
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net $input
    }
}

proc register_leaves {clock} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$sinks && [clock_root $net] eq $clock} {
            lappend leaves $net
        }
    }
    return $leaves
}

# A twin of a clock buffer, on the same parent net and placed at the sink,
# gives the sink the buffer's arrival over a short wire of its own.
set twins 0
proc twin {sink driver x y} {
    global twins
    set block [ord::get_db_block]
    set parent ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set parent [$iterm getNet]
        }
    }
    set name clock_twin_[incr twins]
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $parent
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $sink disconnect
    $sink connect $output
    puts [format "%s/%s gets %s, a twin of %s on %s" [[$sink getInst] getName] [[$sink getMTerm] getName] \
              $name [$driver getName] [$parent getName]]
}

# Each SRAM clock pin gets a twin of the nearest register leaf's driver.
# Hung on a register leaf instead, the pin either overloaded a full leaf or,
# on a farther leaf, slowed that leaf's clock slew past the limit at TT.
foreach {pin clock} $memories {
    if {![info exists leaves($clock)]} {
        set leaves($clock) [register_leaves $clock]
    }
    lassign [$pin getAvgXY] found x y
    set best ""
    set nearest inf
    foreach net $leaves($clock) {
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $net
        }
    }
    if {$best eq ""} {
        error "no leaf of the $clock tree for [[$pin getInst] getName]"
    }
    $pin connect $best
    twin $pin [[$best getFirstOutput] getInst] $x $y
}

# A clock gate that the builder hung far out on a trunk net, among other
# clock buffers, sees the trunk's slow edge: it gets a twin of the trunk's
# driver. Near gates keep the trunk, whose arrival their paths were timed on.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        continue
    }
    set trunk 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set trunk 1
        }
    }
    if {$trunk && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lassign [$pin getAvgXY] found x y
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double([$block getDbUnitsPerMicron])}]
        if {$distance > $cts(twin_distance)} {
            twin $pin [$driver getInst] $x $y
        }
    }
}
global_connect

# Every net that drives register clock pins straight from a port or a
# clock gate gets a buffer, so that no small clock is left without a tree.
# A gate with more loads than the small buffer can drive within the clock
# slew limit gets the larger one.
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    set from_port [expr {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"}]
    set from_gate [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
    if {!$from_port && !$from_gate} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            incr loads
        }
    }
    if {$loads > 0} {
        set cell $cts(small_buffer)
        if {$loads > $cts(small_buffer_loads)} {
            set cell $cts(leaf_buffer)
        }
        set name [$net getName]
        insert_buffer -net $name -buffer_cell $cell -buffer_name clock_leaf -net_name clock_leaf
        puts "buffered the clock net $name ($loads clock pins) with $cell"
    }
}

# clock wires on the upper layers at double width and spacing
assign_ndr -ndr $rule -all_clocks
detailed_placement

estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt

# timing repair on the propagated clocks
# The scan enable is left free here, unlike in the functional constraints,
# so that the shift paths into the scan inputs get hold repair too.
set ::clock_tree_built 1
read_constraints $design(func_sdc)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

repair_timing -setup -setup_margin $repair(setup_margin) -max_utilization $repair(max_utilization)
repair_timing -hold -hold_margin $cts(hold_margin) -max_utilization $repair(max_utilization)
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts

save_stage 9_cts
