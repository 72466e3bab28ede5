set corners {ss ff}
source eco/layout/session.tcl
source grade/layout/config.tcl
open_stage 1_swap
read_start
set ::clock_tree_built 1
read_constraints $grade(constraints)/func.sdc

# The scan enable is left free, as in the 1.0 and 1.1 repairs, so that the
# scan inputs get hold repair at the core clock too.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $routing(signal) -clock $routing(clock)

extract_wires 2_hold_start
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min -corner $grade(hold_corner)]
puts [format "hold: worst setup %.1f ps, worst hold at %s %.1f ps" $setup_slack $grade(hold_corner) $hold_slack]

set block [ord::get_db_block]

# nets open to repair
# Only the net into each end below the margin may take a delay buffer, so
# that the repair stays off the setup paths that the swap closed.
set open [dict create]
foreach path [find_timing_paths -path_delay min -corner $grade(hold_corner) -slack_max $grade(hold_margin) \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set net [get_nets -of_objects [get_property $path endpoint]]
    dict set open [get_full_name $net] 1
}
puts "hold: [dict size $open] nets open to repair"

set kept {}
set locked {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [cell_record $inst]
    if {[$inst isPlaced] && ![is_filler $inst]} {
        lappend kept $inst [$inst isDoNotTouch]
        $inst setDoNotTouch 1
        lappend locked $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
set boxes {}
set dbu [$block getDbUnitsPerMicron]
foreach net [signal_nets] {
    set name [$net getName]
    set pins($name) [net_pins $net]
    if {[dict exists $open $name]} {
        set box [$net getTermBBox]
        lappend boxes [list [expr {double([$box xMin]) / $dbu - $eco1(place_window)}] [expr {double([$box yMin]) / $dbu - $eco1(place_window)}] \
                           [expr {double([$box xMax]) / $dbu + $eco1(place_window)}] [expr {double([$box yMax]) / $dbu + $eco1(place_window)}]]
    } else {
        lappend kept $net [$net isDoNotTouch]
        $net setDoNotTouch 1
    }
}
set fillers [take_out_fillers $boxes]

global_route -start_incremental
repair_timing -hold -hold_margin $grade(hold_margin) -max_utilization $repair(max_utilization) -hold_missed_only \
    -skip_pin_swap -skip_gate_cloning -skip_cell_moves -skip_placing_again

set added {}
foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])]} {
        lappend added $inst
    }
}
legalize $added
foreach {inst status} $locked {
    $inst setPlacementStatus $status
}
set removed [put_back_fillers $fillers $added]
report_fillers $reports/hold_fillers.txt $removed
foreach {object flag} $kept {
    $object setDoNotTouch $flag
}
puts "hold: [llength $added] cells added, [llength $removed] fillers removed"

# routing of the nets that the repair changed
set touched [dict create]
foreach net [signal_nets] {
    set name [$net getName]
    if {![info exists pins($name)] || $pins($name) ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set file [open $reports/hold.txt w]
puts $file [format "start: worst setup %.1f ps, worst hold at %s %.1f ps" $setup_slack $grade(hold_corner) $hold_slack]
puts $file "nets open to repair: [dict size $open]"
puts $file "cells added: [llength $added]"
foreach inst $added {
    puts $file "  [$inst getName] [[$inst getMaster] getName]"
}
puts $file "touched nets: [dict size $touched]"
if {[dict size $touched]} {
    set signatures [wire_signatures]
    route_nets [dict values $touched] $reports/hold_drc.rpt
    set moved {}
    dict for {name signature} [wire_signatures] {
        if {![dict exists $touched $name] && [dict exists $signatures $name] && [dict get $signatures $name] ne $signature} {
            lappend moved $name
        }
    }
    puts "hold: the router moved [llength $moved] other nets"
    puts $file "other nets rerouted: [llength $moved]"
    foreach name [lsort $moved] {
        puts $file "  $name"
    }
} else {
    global_route -end_incremental
}
close $file

set antennas [check_antennas]
if {$antennas} {
    error "$antennas antenna violations after routing"
}

extract_wires 2_hold
report_stage hold
foreach corner $corners {
    report_checks -path_delay max -corner $corner -slack_max $grade(setup_margin) -group_path_count 100 -format end \
        > $reports/hold_setup_misses_$corner.txt
    report_checks -path_delay min -corner $corner -slack_max $grade(hold_margin) -group_path_count 100 -format end \
        > $reports/hold_hold_misses_$corner.txt
}

save_stage 2_hold
