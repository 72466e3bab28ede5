--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -24,9 +24,6 @@
 set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
 set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
 
-# shift mode holds scan_en high, which also opens every clock gate
-set_case_analysis 1 [get_ports scan_en]
-
 # electrical
 set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
 set_load 10 [all_outputs]
@@ -50,6 +47,8 @@
 set_input_delay {*}$core -min 0 $core_scan_in
 set_output_delay {*}$core -max 2500 $core_scan_out
 set_output_delay {*}$core -min 0 $core_scan_out
+# scan_en is left free in this mode and timed as an input, so that its switch
+# between shift and capture is checked at every scan flop and clock gate
 set_input_delay {*}$core -max 2500 [get_ports scan_en]
 set_input_delay {*}$core -min 0 [get_ports scan_en]
 
@@ -71,6 +70,13 @@
 set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
 set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
 
+# scan_en reaches the registers and clock gates of both clocks, and each of
+# its input delays launches it into both. Every scan_en path is held to one
+# shift period without clock latency, which for the paths into the other
+# clock's registers also takes the place of the crossing bound above, since
+# no input delay of the shift budget could meet that bound.
+set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
+
 # resets
 # Both resets assert asynchronously at the first stage of their three-stage
 # synchronizers and release through them, so the pin keeps the bound of the
