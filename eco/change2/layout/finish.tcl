source eco/layout/session.tcl
source eco/change2/layout/config.tcl
open_stage 1_edit
read_start
check_placement

set block [ord::get_db_block]

# changes against the start layout
# The edit moves one pin of one gate, so no cell may be added, removed,
# resized or moved.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_cells($name)] || $start_cells($name) ne [cell_record $inst]} {
        lappend changed $name
    }
    set seen($name) 1
}
foreach name [array names start_cells] {
    if {![info exists seen($name)]} {
        lappend changed $name
    }
}
if {[llength $changed]} {
    error "[llength $changed] cells added, removed, resized or moved: [lrange [lsort $changed] 0 9]"
}

set nets(new) {}
set nets(rewired) {}
set nets(rerouted) {}
foreach net [signal_nets] {
    set name [$net getName]
    if {![info exists start_nets($name)]} {
        lappend nets(new) $name
    } elseif {[lrange $start_nets($name) 1 end] ne [net_pins $net]} {
        lappend nets(rewired) $name
    } elseif {[lindex $start_nets($name) 0] ne [wire_signature $net]} {
        lappend nets(rerouted) $name
    }
}

set file [open $reports/changes.txt w]
puts $file [format "%-32s %6s" "against the start layout" count]
puts $file [format "%-32s %6d" "cells added, removed or moved" 0]
puts $file [format "%-32s %6d" "new nets" [llength $nets(new)]]
puts $file [format "%-32s %6d" "nets with other pins" [llength $nets(rewired)]]
puts $file [format "%-32s %6d" "nets rerouted, same pins" [llength $nets(rerouted)]]
foreach kind {new rewired rerouted} {
    foreach name [lsort $nets($kind)] {
        puts $file "net $kind $name"
    }
}
close $file

write_chains $reports/scan_chains.txt

save_stage 2_finish
write_verilog $build/2_finish.v
