set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set corners [list $corner]
source flow/session.tcl
set out $::env(HANDOFF_OUT)
set top $design(top)
file mkdir $out

open_stage $::env(HANDOFF_STAGE)
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)

# parasitics
# The shift sessions read the wires that the functional session of their
# corner extracted, so that both modes are timed on the same SPEF.
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/${top}_$corner.spef
}
read_spef $out/${top}_$corner.spef

# timing view
# The session holds this mode and corner alone, because with a second corner
# loaded the fast view was seen to take the slow clock-to-output.
set name $top
if {$mode ne "func"} {
    set name ${top}_$mode
}
write_timing_model -library_name ${name}_$corner -cell_name $top $out/${name}_$corner.lib

# constraints of the mode, once
if {$corner eq "ss"} {
    write_sdc $out/$name.sdc
}

# abstract and netlist, once
if {$mode eq "func" && $corner eq "ss"} {
    write_verilog $out/$top.v

    # The abstract blocks every layer that holds a shape over the whole die, the
    # implant layers and the supply straps included. Only M1 up to the top signal
    # layer are kept as obstructions, so that M8 and M9 carry the supply pins alone.
    write_abstract_lef -bloat_occupied_layers $out/$top.abstract.lef
    set top_layer [string range [lindex [split $routing(signal) -] end] 1 end]
    set blocked {}
    for {set number 1} {$number <= $top_layer} {incr number} {
        lappend blocked M$number
    }

    set source [open $out/$top.abstract.lef]
    set target [open $out/$top.lef w]
    set in_obstruction 0
    set keep 1
    while {[gets $source line] >= 0} {
        set words [string map {";" ""} $line]
        if {[lindex $words 0] eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
            set in_obstruction 0
            set keep 1
        } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
            set keep [expr {[lindex $words 1] in $blocked}]
        }
        if {$keep} {
            puts $target $line
        }
    }
    close $source
    close $target
    file delete $out/$top.abstract.lef
}
