source flow/session.tcl
open_netlist $build/synth/$design(top).v
read_constraints $design(func_sdc)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# areas from the netlist
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set swaps [dict create {*}$scan(swap)]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set name [$master getName]
    regexp {^(\w+?)_ASAP7_75t_(\w+)$} $name -> base vt
    if {[dict exists $swaps $base] && ![string match $scan(plain_flops) [$inst getName]]} {
        set twin [$db findMaster [dict get $swaps $base]_ASAP7_75t_$vt]
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    }
}

# core and die
# The die is aspect:1 with the core inside it by core_space on every side.
# Taps depend on the number of rows and their length, so the size is found
# by a few rounds of fixed-point iteration.
foreach lib [$db getLibs] {
    set site [$lib findSite $design(site)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set tap_master [$db findMaster $taps(master)]
set tap_area [master_area $tap_master]
set space $floorplan(core_space)
set aspect $floorplan(aspect)
set tap_total 0.0
for {set round 0} {$round < 4} {incr round} {
    set core_target [expr {($cell_area + $scan_area + $macro_area + $tap_total) / $floorplan(utilization)}]
    set die_height [expr {(($aspect + 1) * $space + sqrt(pow(($aspect - 1) * $space, 2) + $aspect * $core_target)) / $aspect}]
    set groups [expr {($die_height - 2 * $space) / ($row_height * $floorplan(row_group))}]

    # of the two whole numbers of row groups, the one nearer the target
    set best inf
    foreach count [list [expr {int(floor($groups))}] [expr {int(ceil($groups))}]] {
        set height [expr {$count * $floorplan(row_group) * $row_height}]
        set width_sites [expr {int(floor(($aspect * ($height + 2 * $space) - 2 * $space) / $site_width))}]
        set gap [expr {abs($width_sites * $site_width * $height - $core_target)}]
        if {$gap < $best} {
            set best $gap
            set rows [expr {$count * $floorplan(row_group)}]
        }
    }
    set core_height [expr {$rows * $row_height}]
    set die_height [expr {$core_height + 2 * $space}]
    set die_width [expr {$aspect * $die_height}]
    set sites [expr {int(floor(($die_width - 2 * $space) / $site_width))}]
    set core_width [expr {$sites * $site_width}]

    # two endcaps a row, and taps in a checkerboard, one every two distances in a row
    set taps_per_row [expr {2 + $core_width / (2.0 * $taps(distance))}]
    set tap_total [expr {$rows * $taps_per_row * $tap_area}]
}
set margin_x [expr {($die_width - $core_width) / 2}]
set core [list $margin_x $space [expr {$margin_x + $core_width}] [expr {$space + $core_height}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $design(site)
source $platform/openRoad/make_tracks.tcl

set utilization [expr {($cell_area + $scan_area + $macro_area + $tap_total) / ($core_width * $core_height)}]
set report [open $reports/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_area_um2 %.1f" $scan_area]
puts $report [format "tap_area_um2 %.1f" $tap_total]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "rows %d" $rows]
puts $report [format "utilization %.4f" $utilization]
close $report

save_stage 1_floorplan
