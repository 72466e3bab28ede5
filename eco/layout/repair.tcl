set corners {ss ff}
source eco/layout/session.tcl
set mode $::env(ECO1_MODE)
lassign [dict get {func {4_route 5_repair_func} shift {5_repair_func 6_repair_shift}} $mode] input output
open_stage $input
read_start
set ::clock_tree_built 1
read_constraints $eco1(constraints)/$mode.sdc

# The functional repair frees the scan enable, as the 1.0 stages did, so
# that the scan inputs of new links get hold repair at the core clock too.
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
}
set_routing_layers -signal $routing(signal) -clock $routing(clock)

extract_wires ${output}_start
report_stage repair_${mode}_start
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "repair %s: worst setup %.1f ps, worst hold %.1f ps" $mode $setup_slack $hold_slack]

set block [ord::get_db_block]

# kept as they are
# Every 1.0 cell, every clock net and every 1.0 net whose pins the change
# left alone is out of the repair's reach, so it can only size the new cells
# and buffer the new or touched nets.
set locked {}
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set before($name) [cell_record $inst]
    if {[info exists start_cells($name)] && ![is_filler $inst]} {
        lappend kept $inst [$inst isDoNotTouch]
        $inst setDoNotTouch 1
        lappend locked $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
set open_nets {}
foreach net [signal_nets] {
    set name [$net getName]
    set pins($name) [net_pins $net]
    if {[$net getSigType] eq "CLOCK" || ([info exists start_nets($name)] && [lrange $start_nets($name) 1 end] eq $pins($name))} {
        lappend kept $net [$net isDoNotTouch]
        $net setDoNotTouch 1
    } else {
        lappend open_nets $net
    }
}
puts "repair $mode: [llength $open_nets] nets open to repair"

# room around the nets open to repair
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach net $open_nets {
    set box [$net getTermBBox]
    lappend boxes [list [expr {double([$box xMin]) / $dbu - $eco1(place_window)}] [expr {double([$box yMin]) / $dbu - $eco1(place_window)}] \
                       [expr {double([$box xMax]) / $dbu + $eco1(place_window)}] [expr {double([$box yMax]) / $dbu + $eco1(place_window)}]]
}
set fillers [take_out_fillers $boxes]

global_route -start_incremental
repair_design -max_utilization $repair(max_utilization)
if {$setup_slack < $eco(setup_margin)} {
    repair_timing -setup -setup_margin $eco(setup_margin) -max_utilization $repair(max_utilization) \
        -skip_pin_swap -skip_gate_cloning -skip_cell_moves -skip_placing_again
}
# Ends that meet the hold margin get no further padding, which would put
# buffers on 1.0 paths that only share a net with the change.
repair_timing -hold -hold_margin $eco(hold_margin) -max_utilization $repair(max_utilization) -hold_missed_only \
    -skip_pin_swap -skip_gate_cloning -skip_cell_moves -skip_placing_again

# new and resized cells
set added {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
        lappend added $inst
    } elseif {$before($name) ne [cell_record $inst]} {
        lappend changed $inst
    }
}
legalize [concat $added $changed]
foreach {inst status} $locked {
    $inst setPlacementStatus $status
}
set new_cells {}
foreach inst [$block getInsts] {
    if {![info exists start_cells([$inst getName])]} {
        lappend new_cells $inst
    }
}
set removed [put_back_fillers $fillers $new_cells]
report_fillers $reports/repair_${mode}_fillers.txt $removed
puts "repair $mode: [llength $added] cells added, [llength $changed] changed, [llength $removed] more fillers removed"

foreach {object flag} $kept {
    $object setDoNotTouch $flag
}

# routing of what the repair changed
set touched [dict create]
foreach net [signal_nets] {
    set name [$net getName]
    if {![info exists pins($name)] || $pins($name) ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach inst [concat $added $changed] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set file [open $reports/repair_$mode.txt w]
puts $file [format "start: worst setup %.1f ps, worst hold %.1f ps" $setup_slack $hold_slack]
puts $file "cells added: [llength $added]"
foreach inst $added {
    puts $file "  [$inst getName] [[$inst getMaster] getName]"
}
puts $file "cells changed: [llength $changed]"
foreach inst $changed {
    puts $file "  [$inst getName] $before([$inst getName]) to [cell_record $inst]"
}
puts $file "touched nets: [dict size $touched]"
if {[dict size $touched]} {
    set signatures [wire_signatures]
    route_nets [dict values $touched] $reports/repair_${mode}_drc.rpt
    set moved {}
    dict for {name signature} [wire_signatures] {
        if {![dict exists $touched $name] && [dict exists $signatures $name] && [dict get $signatures $name] ne $signature} {
            lappend moved $name
        }
    }
    puts "repair $mode: the router moved [llength $moved] other nets"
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

extract_wires $output
report_stage repair_$mode
foreach corner $corners {
    report_checks -path_delay max -corner $corner -slack_max $eco(setup_margin) -group_path_count 100 -format end \
        > $reports/repair_${mode}_setup_misses_$corner.txt
    report_checks -path_delay min -corner $corner -slack_max $eco(hold_margin) -group_path_count 100 -format end \
        > $reports/repair_${mode}_hold_misses_$corner.txt
}

save_stage $output
