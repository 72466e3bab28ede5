set corners {ss ff}
source flow/session.tcl
open_stage 12_fill
set ::clock_tree_built 1
read_constraints $design(func_sdc)
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $routing(signal) -clock $routing(clock)

extract_wires 13_eco_start
report_stage eco_start
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps" $setup_slack $hold_slack]

if {$setup_slack < $eco(setup_margin) || $hold_slack < $eco(hold_margin)} {
    set block [ord::get_db_block]

    # cells and places before the repair
    foreach inst [$block getInsts] {
        set before([$inst getName]) [list [$inst getMaster] {*}[$inst getOrigin]]
    }

    remove_fillers
    global_route -start_incremental
    if {$setup_slack < $eco(setup_margin)} {
        repair_timing -setup -setup_margin $eco(setup_margin) -max_utilization $repair(max_utilization)
    }
    repair_timing -hold -hold_margin $eco(hold_margin) -max_utilization $repair(max_utilization)
    detailed_placement

    # Only the nets of new, resized or moved cells lose their wires, so the
    # router redoes them and leaves the rest of the design as it is.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && $before($name) eq [list [$inst getMaster] {*}[$inst getOrigin]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental

    lassign [split $routing(signal) -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/eco_drc.rpt -verbose 1
    filler_placement $fill(cells)
    check_placement

    extract_wires 13_eco
}
report_stage eco

save_stage 13_eco
write_verilog $build/13_eco.v
