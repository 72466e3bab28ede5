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

# slow corner
foreach vt $design(vts) {
    foreach pattern {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                     SEQ_%sVT_SS_nldm_220123.lib SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt]
    }
}
foreach macro $design(macros) {
    read_liberty $platform/lib/NLDM/$macro.lib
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
