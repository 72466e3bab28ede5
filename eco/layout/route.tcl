set corners {ss ff}
source eco/layout/session.tcl
open_stage 3_stitch
read_start
set ::clock_tree_built 1
read_constraints $eco1(constraints)/func.sdc
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $routing(signal) -clock $routing(clock)

set block [ord::get_db_block]

# touched nets
# A net is routed again when it is new, when its pins differ from the 1.0
# layout's, or when one of its cells is new or stands elsewhere.
set touched [dict create]
foreach net [signal_nets] {
    set name [$net getName]
    if {![info exists start_nets($name)] || [lrange $start_nets($name) 1 end] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_cells($name)] && $start_cells($name) eq [cell_record $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
puts "route: [dict size $touched] nets to route"

set before [wire_signatures]
global_route -start_incremental
route_nets [dict values $touched] $reports/route_drc.rpt

set antennas [check_antennas]
if {$antennas} {
    error "$antennas antenna violations after routing"
}

# The router may move the wires of other nets to make room, and each such
# net counts against the frozen routing.
set file [open $reports/route.txt w]
puts $file "touched nets: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $file "  $name"
}
set moved {}
dict for {name signature} [wire_signatures] {
    if {![dict exists $touched $name] && [dict exists $before $name] && [dict get $before $name] ne $signature} {
        lappend moved $name
    }
}
puts "route: the router moved [llength $moved] other nets"
puts $file "other nets rerouted: [llength $moved]"
foreach name [lsort $moved] {
    puts $file "  $name"
}
close $file

extract_wires 4_route
report_stage route

save_stage 4_route
