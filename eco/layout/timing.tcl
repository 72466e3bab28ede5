set mode $::env(ECO1_MODE)
set corner $::env(ECO1_CORNER)
set corners [list $corner]
source eco/layout/session.tcl
set stage $::env(ECO1_STAGE)
set spef $::env(ECO1_SPEF)
open_stage $stage
set ::clock_tree_built 1
read_constraints $eco1(constraints)/$mode.sdc

# The functional session of each corner extracts the wires, and the shift
# session of that corner times the same file.
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

set file $reports/${stage}_${mode}_$corner.txt
report_tns > $file
report_worst_slack -max >> $file
report_worst_slack -min >> $file
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $file
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

# the lookup stage, from the retry line to the line states
report_checks -path_delay max -from [get_pins u_cache.retry_line*/CLK] -to [get_pins u_cache.g_line*.state*/D] \
    -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/${stage}_lookup_${mode}_$corner.txt

# paths through the new cells
set new_cells [get_cells -quiet $eco1(new_cells)]
if {[llength $new_cells]} {
    report_checks -path_delay max -through [get_pins -of_objects $new_cells -filter "direction == output"] \
        -group_path_count 10 -format end -digits 1 > $reports/${stage}_new_setup_${mode}_$corner.txt
    report_checks -path_delay min -through [get_pins -of_objects $new_cells -filter "direction == output"] \
        -group_path_count 10 -format end -digits 1 > $reports/${stage}_new_hold_${mode}_$corner.txt
}
