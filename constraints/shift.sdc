set_units -time ps -capacitance fF

source /opt/signoff/sdc.tcl

# clocks
set core_period 943
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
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

# shift mode holds scan_en high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_fanout 24 [current_design]

# port groups
set core_in [get_ports {ray_valid ray_origin[*] ray_direction[*] ray_tmin[*] ray_tmax[*] ray_tag[*] ray_instance[*] res_ready l1_req_ready l1_rsp_valid l1_rsp_id[*] l1_rsp_beat[*] l1_rsp_data[*] bus_in[*]}]
set core_out [get_ports {ray_ready res_valid res_origin[*] res_inv_direction[*] res_tmin[*] res_tmax[*] res_hit[*] res_order[*] res_tag[*] l1_req_valid l1_req_addr[*] l1_req_id[*] l1_rsp_ready bus_out[*]}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[16]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[16]}]

# clk ports
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 2500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2500 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$core -max 2500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$core -max 2500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# pclk ports
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 2500 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 2500 $apb_out
set_output_delay {*}$apb -min 0 $apb_out
set_input_delay {*}$apb -max 2500 [get_ports scan_en] -add_delay
set_input_delay {*}$apb -min 0 [get_ports scan_en] -add_delay

# clock crossings
# No chain crosses between the clocks, and the functional crossings are the
# handshake's synchronized paths, so they keep the bound of the functional
# mode and no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets
# Both resets assert asynchronously at the first stage of their three-stage
# synchronizers and release through them, so the pin keeps the bound of the
# functional mode but no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
