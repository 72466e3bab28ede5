set_units -time ps -capacitance fF

source /opt/signoff/sdc.tcl

# clocks
# The core period is 943 ps for releases 1.0 and 1.1. The 1.15 GHz grade sets
# CORE_PERIOD_PS to 869, and every bound below that is one core period follows.
set core_period 943
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the fakeram macros have a single typical view, so they take twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_fanout 24 [current_design]

# port groups
set ray_in [get_ports {ray_valid ray_origin[*] ray_direction[*] ray_tmin[*] ray_tmax[*] ray_tag[*] ray_instance[*]}]
set ray_out [get_ports ray_ready]
set res_in [get_ports res_ready]
set res_out [get_ports {res_valid res_origin[*] res_inv_direction[*] res_tmin[*] res_tmax[*] res_hit[*] res_order[*] res_tag[*]}]
set l1_in [get_ports {l1_req_ready l1_rsp_valid l1_rsp_id[*] l1_rsp_beat[*] l1_rsp_data[*]}]
set l1_out [get_ports {l1_req_valid l1_req_addr[*] l1_req_id[*] l1_rsp_ready}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# clk interfaces
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 380 $ray_in
set_input_delay {*}$core -min 0 $ray_in
set_output_delay {*}$core -max 380 $ray_out
set_output_delay {*}$core -min 0 $ray_out
set_input_delay {*}$core -max 380 $res_in
set_input_delay {*}$core -min 0 $res_in
set_output_delay {*}$core -max 380 $res_out
set_output_delay {*}$core -min 0 $res_out
set_input_delay {*}$core -max 470 $l1_in
set_input_delay {*}$core -min 0 $l1_in
set_output_delay {*}$core -max 470 $l1_out
set_output_delay {*}$core -min 0 $l1_out
set_input_delay {*}$core -max 520 [get_ports {bus_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {bus_in[*]}]
set_output_delay {*}$core -max 520 [get_ports {bus_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {bus_out[*]}]
set_input_delay {*}$core -max 380 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 380 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# pclk interfaces
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 2500 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 2500 $apb_out
set_output_delay {*}$apb -min 0 $apb_out
set_input_delay {*}$apb -max 380 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max 380 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# clock crossings
# The APB handshake passes two-stage synchronizers each way, and the address,
# data and read words are held while it is up, so only a bound of one core
# period is kept on these paths and hold is not checked.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets
# Both resets assert asynchronously at the first stage of their three-stage
# synchronizers and release through them, so the pin needs a bound of one
# period of its own clock but no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
