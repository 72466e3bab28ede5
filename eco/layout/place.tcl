source eco/layout/session.tcl
open_stage 1_edit
read_start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# new cells
# The edit leaves its cells unplaced, and every cell of the 1.0 layout keeps
# its name, master and place.
set new_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_cells($name)]} {
        if {[cell_record $inst] ne $start_cells($name)} {
            error "the edit changed the 1.0 cell $name"
        }
        continue
    }
    if {[$inst isPlaced]} {
        error "new cell $name is placed already"
    }
    set known 0
    foreach pattern $eco1(new_cells) {
        if {[string match $pattern $name]} {
            set known 1
        }
    }
    if {!$known} {
        error "new cell $name matches none of $eco1(new_cells)"
    }
    lappend new_cells $inst
}
if {![llength $new_cells]} {
    error "the edit added no cells"
}
puts "place: [llength $new_cells] new cells"

# A new net named like a cell takes a suffix, because netlist readers such
# as the sign-off command's refuse a wire and a cell of one name.
foreach net [signal_nets] {
    set name [$net getName]
    if {![info exists start_nets($name)] && [$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        puts "place: net $name renamed ${name}_net, the name of a cell"
    }
}

# targets
# Each net that a new cell joins pulls it to the mean of its other pins. New
# cells that feed each other are placed from the others' last targets, a few
# rounds until they settle.
foreach inst $new_cells {
    set target($inst) {}
}
for {set round 0} {$round < 5} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set points {}
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {$owner eq $inst} {
                    continue
                }
                if {[$owner isPlaced]} {
                    lassign [$other getAvgXY] found x y
                    if {$found} {
                        lappend points $x $y
                    }
                } elseif {[llength $target($owner)]} {
                    lappend points {*}$target($owner)
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {![llength $points]} {
                continue
            }
            set net_x 0.0
            set net_y 0.0
            foreach {x y} $points {
                set net_x [expr {$net_x + $x}]
                set net_y [expr {$net_y + $y}]
            }
            set sum_x [expr {$sum_x + 2 * $net_x / [llength $points]}]
            set sum_y [expr {$sum_y + 2 * $net_y / [llength $points]}]
            incr count
        }
        if {$count} {
            set target($inst) [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $new_cells {
    if {![llength $target($inst)]} {
        error "new cell [$inst getName] joins no placed pin"
    }
}

# room
set boxes {}
set window $eco1(place_window)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [expr {$eco1(place_rows) * $row_height / double($dbu)}]
foreach inst $new_cells {
    lassign $target($inst) x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    lappend boxes [list [expr {$x - $window}] [expr {$y - $rows}] [expr {$x + $window}] [expr {$y + $rows}]]
}
set fillers [take_out_fillers $boxes]
puts "place: [llength $fillers] fillers taken out"

# placement
foreach inst $new_cells {
    lassign $target($inst) x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
legalize $new_cells

set removed [put_back_fillers $fillers $new_cells]
puts "place: [llength $removed] fillers removed under new cells"
report_fillers $reports/place_fillers.txt $removed

set file [open $reports/place.txt w]
puts $file [format "%-40s %-24s %9s %9s %7s" cell master x y moved]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    lassign $target($inst) target_x target_y
    set moved [expr {(abs($x + [$master getWidth] / 2 - $target_x) + abs($y + [$master getHeight] / 2 - $target_y)) / double($dbu)}]
    puts $file [format "%-40s %-24s %9.3f %9.3f %7.2f" [$inst getName] [$master getName] \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $moved]
}
close $file
check_placement

save_stage 2_place
