source flow/session.tcl
open_stage 6_place

set block [ord::get_db_block]
set db [ord::get_db]

# clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
    global clock_ports
    set start $net
    if {[info exists clock_ports($start)]} {
        return $clock_ports($start)
    }
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [set clock_ports($start) [$bterm getName]]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    error "no clock port drives net [$start getName]"
}

# scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $x $y $inst]
}
if {[lsort [dict keys $flops]] ne {clk pclk}} {
    error "scan flops are clocked by [dict keys $flops], not by clk and pclk alone"
}

# Each strip runs south along its west half and back north along its east
# half. The loop is then cut behind the flop nearest the chain's scan_out
# pin, so that the output path, which is timed in the functional mode, stays
# short.
proc strip_order {members port} {
    global block
    set members [lsort -integer -index 0 $members]
    set half [expr {[llength $members] / 2}]
    set west [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 1 [lrange $members $half end]]
    set loop [concat $west $east]
    set box [[$block findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best 0
    set nearest inf
    set index 0
    foreach member $loop {
        set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $index
        }
        incr index
    }
    set loop [concat [lrange $loop [expr {$best + 1}] end] [lrange $loop 0 $best]]
    lmap member $loop { lindex $member 2 }
}

# Strips are cut west to east with counts that differ by one at most.
proc cut_chains {members count first} {
    set members [lsort -integer -index 0 $members]
    set total [llength $members]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set size [expr {$total / $count + ($chain < $total % $count)}]
        set port "scan_out\[[expr {$first + $chain}]\]"
        lappend chains [strip_order [lrange $members $start [expr {$start + $size - 1}]] $port]
        incr start $size
    }
    return $chains
}

set chains [concat [cut_chains [dict get $flops clk] $scan(clk_chains) 0] \
                [cut_chains [dict get $flops pclk] $scan(pclk_chains) $scan(clk_chains)]]

# stitch
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $reports/scan_chains.txt w]
set index 0
foreach chain $chains {
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
    set previous $scan_in
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_enable
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }

    # the RTL ties the scan outputs low until now
    foreach iterm [$scan_out getITerms] {
        set driver [$iterm getInst]
        if {![string match TIE* [[$driver getMaster] getName]]} {
            error "scan_out\[$index\] is driven by [$driver getName], not by a tie cell"
        }
        odb::dbInst_destroy $driver
    }
    set driver [odb::dbInst_create $block $buffer "scan_out_driver_$index"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $scan_out
    $driver setLocation {*}[[lindex $chain end] getLocation]
    $driver setPlacementStatus PLACED

    set first [lindex $chain 0]
    set last [lindex $chain end]
    puts $report "chain $index [clock_port [[$first findITerm CLK] getNet]] [llength $chain] [$first getName] [$last getName]"
    incr index
}
close $report

# no register or output left untimed
read_constraints $design(func_sdc)
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $reports/scan_stitch_setup.txt
set found [open $reports/scan_stitch_setup.txt]
set text [read $found]
close $found
if {[string trim $text] ne ""} {
    error "constraints leave gaps after stitching:\n$text"
}

save_stage 7_scan_stitch
write_verilog $build/7_scan_stitch.v
