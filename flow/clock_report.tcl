set corner $::env(CLOCK_CORNER)
set corners [list $corner]
source flow/session.tcl
set stage $::env(CLOCK_STAGE)
set out $::env(CLOCK_OUT)
file mkdir $out

open_stage $stage
set ::clock_tree_built 1
read_constraints $design(func_sdc)

# extracted wires, kept beside the report
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${stage}_$corner.spef
read_spef $out/${stage}_$corner.spef

# Each arrival is taken midway between the early and the late arrival of the
# rising edge, as the port budgets count it, so the OCV derates of the
# constraints do not widen the spread. It counts from the clock edge at the
# port and holds the delay of the port's driving cell in the constraints,
# which the row of the tree's roots, the loads of the port, shows.
set lines {}
lappend lines "stage $stage, corner $corner, functional constraints, extracted wires"
lappend lines [format "%-6s %-10s %6s %8s %8s %8s %8s %9s  %s" clock sinks pins min mean max spread "max slew" "worst pin"]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set pins(registers) {}
    set pins(SRAMs) {}
    set pins(gates) {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[get_property [$pin instance] ref_name] in $design(macros)} {
            lappend pins(SRAMs) $pin
        } else {
            lappend pins(registers) $pin
        }
    }
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        set pin [get_pins [get_full_name $gate]/CLK]
        if {$clock in [lmap object [get_property $pin clocks] {get_name $object}]} {
            lappend pins(gates) $pin
        }
    }
    if {![llength $pins(registers)]} {
        error "clock $clock reaches no register"
    }
    set port [get_ports [get_full_name [get_property [get_clocks $clock] sources]]]
    set pins(roots) [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]

    foreach sinks {registers SRAMs gates roots} {
        if {![llength $pins($sinks)]} {
            lappend lines [format "%-6s %-10s %6d" $clock $sinks 0]
            continue
        }
        set arrivals {}
        set worst_slew -1
        foreach pin $pins($sinks) {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            set slew [get_property $pin slew_max]
            if {![string is double -strict $early] || ![string is double -strict $late] || ![string is double -strict $slew]} {
                error "no clock arrival or slew at [get_full_name $pin]"
            }
            lappend arrivals [expr {($early + $late) / 2.0}]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
        }
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend lines [format "%-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f %9.1f  %s" $clock $sinks [llength $arrivals] \
                           $low $mean $high [expr {$high - $low}] $worst_slew $worst_pin]
    }

    lappend lines [format "%-6s %-10s %6s %8s %8s %8s %8s %9.1f  %s" $clock port 1 - - - - \
                       [get_property $port slew_max] [get_full_name $port]]
}

set report [open $out/clocks_$corner.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
