source flow/config.tcl
set platform $design(platform)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $design(vts) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $design(macros) {
    read_lef $platform/lef/$macro.lef
}
foreach vt $design(vts) {
    foreach pattern {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                     SEQ_%sVT_SS_nldm_220123.lib SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt]
    }
}
foreach macro $design(macros) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(CROSS_CHECK_DEF)
read_sdc $design(func_sdc)
source $platform/setRC.tcl
estimate_parasitics -placement

set report $::env(CROSS_CHECK_REPORT)
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -path_group clk -group_path_count 5 -format full -fields {fanout cap slew} -digits 1 >> $report
