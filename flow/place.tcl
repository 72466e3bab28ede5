source flow/session.tcl
open_stage 5_scan_swap
read_constraints $design(func_sdc)
set_routing_layers -signal $routing(signal) -clock $routing(clock)

# bus stage regions, across the band that the bus pins mark
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_left inf
set band_right -inf
foreach bterm [$block getBTerms] {
    if {[string match bus_in* [$bterm getName]]} {
        set box [$bterm getBBox]
        set band_left [expr {min($band_left, [$box xMin])}]
        set band_right [expr {max($band_right, [$box xMax])}]
    }
}
set height [expr {int(round($place(bus_region_height) * $dbu))}]
foreach {pattern edge} $place(bus_stages) {
    set region [odb::dbRegion_create $block bus_$edge]
    $region setRegionType INCLUSIVE
    if {$edge eq "south"} {
        odb::dbBox_create $region $band_left [$core yMin] $band_right [expr {[$core yMin] + $height}]
    } else {
        odb::dbBox_create $region $band_left [expr {[$core yMax] - $height}] $band_right [$core yMax]
    }
    set group [odb::dbGroup_create $region bus_$edge]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members != 288} {
        error "$members bus flops match $pattern, not 288"
    }
}

global_placement -timing_driven -density $place(density)

check_macros
estimate_parasitics -placement
report_worst_slack -max > $reports/place_slack.txt
report_tns >> $reports/place_slack.txt

save_stage 6_place
