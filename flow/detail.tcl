source flow/session.tcl
open_stage 7_scan_stitch
read_constraints $design(func_sdc)
set_routing_layers -signal $routing(signal) -clock $routing(clock)
estimate_parasitics -placement

# slew, capacitance and fanout, which also builds the scan enable tree
repair_design -max_utilization $repair(max_utilization)
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $repair(setup_margin) -max_utilization $repair(max_utilization)
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max > $reports/detail_slack.txt
report_tns >> $reports/detail_slack.txt
report_worst_slack -min >> $reports/detail_slack.txt
report_checks -path_delay max -path_group clk -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/detail_paths.txt
report_checks -path_delay max -group_path_count 300 -format end -digits 1 > $reports/detail_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/detail_limits.txt
report_design_area > $reports/detail_area.txt

save_stage 8_detail
write_verilog $build/8_detail.v
