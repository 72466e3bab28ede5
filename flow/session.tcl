if {[info exists ::env(FLOW_CONFIG)]} {
    source $::env(FLOW_CONFIG)
} else {
    source flow/config.tcl
}

set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set platform $design(platform)
set_thread_count $::env(FLOW_THREADS)

# hooks of the layout tool, kept beside its other files
proc hook {name} {
    set file $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}

# corners
# A stage that repairs hold sets corners to {ss ff} before sourcing this
# file, and a report of one corner sets it alone, because with several
# corners loaded a fast view can take slow delays.
if {![info exists corners]} {
    set corners ss
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set where {}
    if {[llength $corners] > 1} {
        set where [list -corner $corner]
    }
    set code [string toupper $corner]
    foreach vt $design(vts) {
        foreach pattern {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                         SEQ_%sVT_%s_nldm_220123.lib SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
            read_liberty {*}$where $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $code]
        }
    }
    # the fakeram macros have one typical view, which serves every corner
    foreach macro $design(macros) {
        read_liberty {*}$where $platform/lib/NLDM/$macro.lib
    }
}

set_dont_use $design(dont_use)

proc open_netlist {netlist} {
    global platform design
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $design(vts) {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $design(macros) {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $netlist
    link_design $design(top)
    source $platform/setRC.tcl
    hook open
}

proc open_stage {name} {
    global build platform
    read_db $build/$name.odb
    source $platform/setRC.tcl
    hook open

    # Sizing keeps the threshold that synthesis chose, because timed
    # placement and repair would otherwise take SLVT far past its share.
    set_opt_config -keep_sizing_vt 1
}

# A query in the constraints that finds nothing only warns in the timer, so
# every query is wrapped while the file is read and an empty one stops the run.
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint query QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error $message
    }
}

# Once the grid stands, every cell that a stage adds or remakes joins the
# supply nets before the stage is saved, and none may be left off them.
proc save_stage {name} {
    global build
    set block [ord::get_db_block]
    if {[$block findNet VDD] ne "NULL"} {
        global_connect
        check_supplies
    }
    write_db $build/$name.odb
    write_def $build/$name.def
}

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                if {[incr open] <= 10} {
                    puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                }
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
}

# Macros lie in the core, on the manufacturing grid, R0 or MY, apart from
# each other, and fixed in place.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            error "macro $name stands [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name leaves the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach {other left bottom right top} $boxes {
            if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {![llength $boxes]} {
        error "the design has no macro"
    }
}

# slack at each loaded corner, then the worst paths and the limits
proc report_stage {name} {
    global reports corners
    set file $reports/${name}_slack.txt
    report_tns > $file
    foreach corner $corners {
        foreach delay {max min} {
            set handle [open $file a]
            puts $handle "$corner $delay"
            close $handle
            report_checks -path_delay $delay -corner $corner -format slack_only -digits 1 >> $file
        }
    }
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/${name}_paths.txt
    foreach corner $corners {
        report_checks -path_delay min -corner $corner -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/${name}_hold_paths_$corner.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_limits.txt
    report_design_area > $reports/${name}_area.txt
}

# The timer takes extracted wires through a SPEF file, read once for each
# loaded corner.
proc extract_wires {name} {
    global build platform corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$name.spef
    if {[llength $corners] > 1} {
        foreach corner $corners {
            read_spef -corner $corner $build/$name.spef
        }
    } else {
        read_spef $build/$name.spef
    }
}
