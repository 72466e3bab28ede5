# worst setup path of each port interface at SS, in the functional mode
set corners ss
source eco/layout/session.tcl
source grade/layout/config.tcl
open_stage 3_finish
set ::clock_tree_built 1
read_constraints $grade(constraints)/func.sdc
read_spef $::env(PORT_SPEF)

set interfaces {
    ray_in  {in  {ray_valid ray_origin[*] ray_direction[*] ray_tmin[*] ray_tmax[*] ray_tag[*] ray_instance[*]} 380}
    ray_out {out {ray_ready} 380}
    res_in  {in  {res_ready} 380}
    res_out {out {res_valid res_origin[*] res_inv_direction[*] res_tmin[*] res_tmax[*] res_hit[*] res_order[*] res_tag[*]} 380}
    l1_in   {in  {l1_req_ready l1_rsp_valid l1_rsp_id[*] l1_rsp_beat[*] l1_rsp_data[*]} 470}
    l1_out  {out {l1_req_valid l1_req_addr[*] l1_req_id[*] l1_rsp_ready} 470}
    bus_in  {in  {bus_in[*]} 520}
    bus_out {out {bus_out[*]} 520}
}
set file [open $reports/port_paths.txt w]
puts $file [format "%-8s %9s %9s %9s  %s" interface budget slack inside worst]
dict for {name entry} $interfaces {
    lassign $entry direction ports outside
    set budget [expr {$grade(period) - 30 - $outside}]
    if {$direction eq "in"} {
        set path [find_timing_paths -from [get_ports $ports] -path_delay max]
    } else {
        set path [find_timing_paths -to [get_ports $ports] -path_delay max]
    }
    set slack [get_property $path slack]
    puts $file [format "%-8s %9.1f %9.1f %9.1f  %s" $name $budget $slack [expr {$budget - $slack}] \
                    [get_full_name [get_property $path [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]]]
}
close $file
