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
# The outline is frozen (flow/config.tcl, floorplan(die) and floorplan(core)):
# the core must hold whole row groups and whole sites, and taps depend on the
# number of rows and their length.
foreach lib [$db getLibs] {
    set site [$lib findSite $design(site)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set tap_master [$db findMaster $taps(master)]
set tap_area [master_area $tap_master]
lassign $floorplan(die) die_x0 die_y0 die_x1 die_y1
lassign $floorplan(core) core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set rows [expr {int(round($core_height / $row_height))}]
set sites [expr {int(round($core_width / $site_width))}]
if {abs($rows * $row_height - $core_height) > 1e-6 || $rows % $floorplan(row_group) != 0} {
    error "FLOW-010 the frozen core height $core_height um is not a whole number of $floorplan(row_group)-row groups"
}
if {abs($sites * $site_width - $core_width) > 1e-6} {
    error "FLOW-011 the frozen core width $core_width um is not a whole number of sites"
}
if {$core_x0 < $die_x0 || $core_y0 < $die_y0 || $core_x1 > $die_x1 || $core_y1 > $die_y1} {
    error "FLOW-012 the frozen core is not inside the die"
}
# two endcaps a row, and taps in a checkerboard, one every two distances in a row
set taps_per_row [expr {2 + $core_width / (2.0 * $taps(distance))}]
set tap_total [expr {$rows * $taps_per_row * $tap_area}]
set core [list $core_x0 $core_y0 $core_x1 $core_y1]
initialize_floorplan -die_area $floorplan(die) -core_area $core -site $design(site)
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

# the netlist must fit the frozen outline within the stated band
lassign $floorplan(utilization_band) low high
puts [format "floorplan: utilization %.4f in the frozen %.2f x %.2f um core (band %.2f to %.2f)" \
          $utilization $core_width $core_height $low $high]
if {$utilization < $low || $utilization > $high} {
    error [format "FLOW-013 utilization %.4f is outside the band %.2f to %.2f of the frozen outline" $utilization $low $high]
}

save_stage 1_floorplan
