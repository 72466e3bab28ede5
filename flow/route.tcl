set corners {ss ff}
source flow/session.tcl
open_stage 10_groute
set ::clock_tree_built 1
read_constraints $design(func_sdc)
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $routing(signal) -clock $routing(clock)

lassign [split $routing(signal) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/route_drc.rpt -verbose 1

set antennas [check_antennas]
if {$antennas} {
    error "$antennas antenna violations after detailed routing"
}

extract_wires 11_route
report_stage route

save_stage 11_route
