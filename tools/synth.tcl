lassign $argv out_dir dot_units sdc
set rtl_files [lrange $argv 3 end]
set top solleret_itu
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

file mkdir $out_dir

# libraries: LVT first (flops and clock buffers), SLVT beside it, macros last
foreach vt {L SL} {
    set tag [dict get {L LVT SL SLVT} $vt]
    read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_64x28.lef
flow_source $platform/setRC.tcl

# cells
# Flops must be DFFHQN so that the floorplan stage can swap each one for the
# SDFH of the same drive. DFFHQx4 has no scan twin, and scan cells, inferred
# clock gates and the thin xp cells stay out of the netlist.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN* SDF* ICG* DHL* DLL*}
set_tie_cells -per_port

# SLVT twins count a fifth larger, which keeps them far under a quarter of the cells
set_layout_estimate -figures {leak_price 0.2}

# registers pair by name with the RTL for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 8

set_reset_inputs {rst_n presetn}
read_rtl -top $top -parameter DOT_UNITS=$dot_units $rtl_files
read_sdc -read_dir /opt/signoff $sdc

# the wrappers' clock gates stay, also where an enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {![llength $gates]} {
    error "the design instantiates no clock gate"
}
set_dont_touch $gates

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
