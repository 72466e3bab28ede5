set corners [list $::env(TIMING_CORNER)]
source flow/session.tcl
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
open_stage $stage
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_wires ${stage}_$::env(TIMING_CORNER)
} else {
    estimate_parasitics -placement
}

set file $reports/${stage}_${mode}_$::env(TIMING_CORNER).txt
report_tns > $file
report_worst_slack -max >> $file
report_worst_slack -min >> $file
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $file
