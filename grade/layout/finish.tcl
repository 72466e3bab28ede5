source eco/layout/session.tcl
source grade/layout/config.tcl
open_stage 2_hold
read_start

set block [ord::get_db_block]

# fill
filler_placement -prefix $grade(filler_prefix) $fill(cells)
check_placement

# changes against the 1.1 layout
# A swap keeps the cell, its place and its pins, and changes only the
# threshold of its master.
set kinds {added removed swapped resized moved}
foreach kind $kinds {
    set cells($kind) {}
    set fillers($kind) {}
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set kind ""
    if {![info exists start_cells($name)]} {
        set kind added
    } else {
        lassign $start_cells($name) master x y orient
        set now [[$inst getMaster] getName]
        if {$now ne $master} {
            if {[string map [list $grade(from_vt) $grade(to_vt)] $master] eq $now} {
                set kind swapped
            } else {
                set kind resized
            }
        } elseif {[list {*}[$inst getOrigin] [$inst getOrient]] ne [list $x $y $orient]} {
            set kind moved
        }
        set seen($name) 1
    }
    if {$kind eq ""} {
        continue
    } elseif {[is_filler $inst]} {
        lappend fillers($kind) $name
    } else {
        lappend cells($kind) $name
    }
}
foreach name [array names start_cells] {
    if {![info exists seen($name)]} {
        if {[string match *FILLER* [lindex $start_cells($name) 0]]} {
            lappend fillers(removed) $name
        } else {
            lappend cells(removed) $name
        }
    }
}
if {[llength $cells(removed)] || [llength $cells(moved)] || [llength $cells(resized)]} {
    error "1.1 cells removed, moved or resized: [lrange [concat $cells(removed) $cells(moved) $cells(resized)] 0 9]"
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
puts $file [format "%-32s %6s" "against the 1.1 layout" count]
foreach kind $kinds {
    puts $file [format "%-32s %6d" "cells $kind" [llength $cells($kind)]]
}
foreach kind $kinds {
    puts $file [format "%-32s %6d" "fillers $kind" [llength $fillers($kind)]]
}
puts $file [format "%-32s %6d" "new nets" [llength $nets(new)]]
puts $file [format "%-32s %6d" "1.1 nets with other pins" [llength $nets(rewired)]]
puts $file [format "%-32s %6d" "1.1 nets rerouted, same pins" [llength $nets(rerouted)]]
foreach kind $kinds {
    foreach name [lsort $cells($kind)] {
        puts $file "cell $kind $name"
    }
    foreach name [lsort $fillers($kind)] {
        puts $file "filler $kind $name"
    }
}
foreach kind {new rewired rerouted} {
    foreach name [lsort $nets($kind)] {
        puts $file "net $kind $name"
    }
}
close $file

write_chains $reports/scan_chains.txt

save_stage 3_finish
write_verilog $build/3_finish.v
