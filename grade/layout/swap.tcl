set corners ss
source eco/layout/session.tcl
source grade/layout/config.tcl
read_db $grade(start)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints $grade(constraints)/func.sdc
read_spef $grade(start_spef)
set block [ord::get_db_block]

# cells that keep their threshold
# The port buffers are held, as in every 1.1 stage.
set kept [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set kept [[$iterm getInst] getName] 1
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match ICG* [$master getName]] || [$inst isDoNotTouch]} {
        dict set kept [$inst getName] 1
    }
}

proc count_cells {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr total
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    list $total $slvt
}

# the LVT cells on the worst path into each end below the margin
proc failing_cells {margin} {
    global kept grade
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint]
    set cells [dict create]
    set all [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            set name [get_full_name $inst]
            dict set all $name 1
            if {![dict exists $kept $name] && [string match *$grade(from_vt) [get_property $inst ref_name]]} {
                dict set cells $name 1
            }
        }
    }
    list [llength $paths] [dict keys $cells] [dict size $all]
}

set log [open $reports/swap.txt w]
lassign [count_cells] total slvt
puts $log [format "start: %d cells, %d SLVT (%.1f%%), worst setup %.1f ps, tns %.1f ps" \
               $total $slvt [expr {100.0 * $slvt / $total}] [worst_slack -max] [total_negative_slack -max]]

lassign [failing_cells 0] ends cells on_paths
puts $log [format "start: %d ends below 0 ps, %d cells on their worst paths, %d of them LVT outside the clock tree; swapped alone they would make %.1f%% SLVT" \
               $ends $on_paths [llength $cells] [expr {100.0 * ($slvt + [llength $cells]) / $total}]]
flush $log

for {set round 1} {$round <= $grade(swap_rounds)} {incr round} {
    lassign [failing_cells $grade(setup_margin)] ends cells on_paths
    if {!$ends || ![llength $cells]} {
        break
    }
    foreach name $cells {
        set inst [get_cells $name]
        set target [string map [list $grade(from_vt) $grade(to_vt)] [get_property $inst ref_name]]
        replace_cell $inst [get_lib_cells */$target]
    }
    lassign [count_cells] total slvt
    set line [format "round %d: %d ends under %g ps, %d cells on their paths, %d swapped; now %d SLVT (%.1f%%), worst setup %.1f ps, tns %.1f ps" \
                  $round $ends $grade(setup_margin) $on_paths [llength $cells] $slvt [expr {100.0 * $slvt / $total}] \
                  [worst_slack -max] [total_negative_slack -max]]
    puts $log $line
    puts "swap: $line"
    flush $log
}
lassign [failing_cells 0] ends cells on_paths
puts $log [format "end: %d ends below 0 ps, %d LVT cells still on their paths" $ends [llength $cells]]
close $log

report_tns > $reports/1_swap_slack.txt
report_worst_slack -max >> $reports/1_swap_slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    > $reports/1_swap_paths.txt
save_stage 1_swap
