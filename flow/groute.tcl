set corners {ss ff}
source flow/session.tcl
open_stage 9_cts
set ::clock_tree_built 1
read_constraints $design(func_sdc)
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $routing(signal) -clock $routing(clock)
set_global_routing_layer_adjustment $routing(signal) $groute(adjustment)

# The router stops on overflow, so a stage that ends has none.
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute_before_repair

global_route -start_incremental
repair_timing -setup -setup_margin $repair(setup_margin) -max_utilization $repair(max_utilization)
repair_timing -hold -hold_margin $cts(hold_margin) -max_utilization $repair(max_utilization)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt

# ASAP7 has no antenna rules, so this is expected to find nothing and leave
# the repair out. No diode cell exists in the kit, so bridges would do it.
set antennas [check_antennas]
if {$antennas} {
    repair_antennas -jumper_only
    check_antennas
}

estimate_parasitics -global_routing
report_stage groute

save_stage 10_groute
