source flow/config.tcl
set platform $design(platform)
set out $::env(STAGE_OUT)

# kit views at SS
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

# design, constraints and parasitics
read_def $::env(STAGE_DEF)
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    # a design with parasitics from routing has its clock tree
    set ::clock_tree_built 1
    read_sdc $design(func_sdc)
    read_spef $::env(STAGE_SPEF)
    set wires "parasitics from $::env(STAGE_SPEF), propagated clocks"
} else {
    read_sdc $design(func_sdc)
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set wires "wires estimated from placement, ideal clocks"
}

# every sequential cell, memories and clock gates included
set registers [all_registers -cells]
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set file [open $out/registers.tsv w]
puts $file "# $wires"
puts $file "# clk period [get_property [get_clocks clk] period]"
foreach cell [concat $registers $gates] {
    puts $file "[get_full_name $cell]\t[get_property $cell ref_name]"
}
close $file

# Data and enable inputs are the ends of the stages. Scan inputs, clocks and
# the asynchronous set and clear of the reset synchronizers are left out.
set ends {}
foreach pin [get_pins -of_objects $registers -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {CLK clk SI SE SETN RESETN}} {
        lappend ends $pin
    }
}
foreach pin [get_pins -quiet -of_objects $gates -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "ENA"} {
        lappend ends $pin
    }
}

# worst path from a clk register or memory to each end
set starts [all_registers -clock clk -clock_pins]
set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1000000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
set file [open $out/paths.tsv w]
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    puts $file [join [list [get_full_name $end] [get_full_name $start] \
                          [get_full_name $start_clock] [get_full_name $end_clock] \
                          [format %.1f [get_property $path slack]]] "\t"]
}
close $file
puts "[llength $registers] registers and memories, [llength $gates] clock gates, [llength $paths] paths"
