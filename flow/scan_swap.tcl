source flow/session.tcl
open_stage 4_grid

# Every flop but a synchronizer stage becomes the mux-D scan flop of the same
# drive. Its scan pins stay open until the chains are stitched after the
# first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set swaps [dict create {*}$scan(swap)]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} [$master getName] -> base vt] || ![dict exists $swaps $base]} {
        continue
    }
    if {[string match $scan(plain_flops) [$inst getName]]} {
        incr kept
        continue
    }
    # swapMaster refuses a cell with more pins, so the flop is made anew
    # under its own name on the same nets
    set twin [$db findMaster [dict get $swaps $base]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    incr swapped
}
if {!$swapped} {
    error "no flop was swapped for a scan flop"
}

set report [open $reports/scan_swap.txt w]
puts $report "scan_flops $swapped"
puts $report "plain_flops $kept"
close $report

save_stage 5_scan_swap
