set mode $::env(ECO2_MODE)
set corner $::env(ECO2_CORNER)
set corners [list $corner]
source eco/layout/session.tcl
source eco/change2/layout/config.tcl
set spef $::env(ECO2_SPEF)
open_stage 2_finish
set ::clock_tree_built 1
read_constraints $change2(constraints)/$mode.sdc

# The functional session of each corner extracts the wires, and the shift
# session of that corner times the same file.
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

set file $reports/2_finish_${mode}_$corner.txt
report_tns > $file
report_worst_slack -max >> $file
report_worst_slack -min >> $file
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $file
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

# paths through the edited gate
set register [get_cells u_apb.acknowledge*]
if {[llength $register] != 1} {
    error "[llength $register] cells match u_apb.acknowledge*"
}
report_checks -path_delay max -to [get_pins -of_objects $register -filter "direction == input"] \
    -format full_clock_expanded -digits 1 > $reports/2_finish_edit_setup_${mode}_$corner.txt
report_checks -path_delay min -to [get_pins -of_objects $register -filter "direction == input"] \
    -format full_clock_expanded -digits 1 > $reports/2_finish_edit_hold_${mode}_$corner.txt
