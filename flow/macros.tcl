source flow/session.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]

# macros by wrapper name
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set memories [lindex [split [$inst getName] .] 0] $inst
    }
}
set wanted [concat $macros(stash) $macros(reorder) $macros(record_west) $macros(record_east)]
if {[lsort [dict keys $memories]] ne [lsort $wanted]} {
    error "macros found: [lsort [dict keys $memories]], planned: [lsort $wanted]"
}
proc width {name} {
    global memories
    um [[[dict get $memories $name] getMaster] getWidth]
}
proc height {name} {
    global memories
    um [[[dict get $memories $name] getMaster] getHeight]
}

# The fakeram pins lie on M4 along the west edge of the macro, 48 nm apart.
# A macro whose bottom edge is a whole number of M4 pitches above the die
# origin keeps them on track.
set m4_pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]
proc on_track {y direction} {
    global m4_pitch
    set steps [expr {$y / $m4_pitch}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    expr {$steps * $m4_pitch}
}

set placed {}
proc put {name x y orientation} {
    global memories placed
    set inst [dict get $memories $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict set placed $name [list $x $y [expr {$x + [width $name]}] [expr {$y + [height $name]}] $orientation]
}
set halo $macros(halo)
set channel $macros(channel)

# stash pair, north-west corner, pins east
lassign $macros(stash) stash_ray stash_tag
set y [expr {$core_top - [height $stash_ray]}]
put $stash_ray $core_left $y MY
set y [on_track [expr {$y - $halo - [height $stash_tag]}] down]
put $stash_tag $core_left $y MY

# reorder pair, north-east corner, pins west
lassign $macros(reorder) reorder_result reorder_flags
set y [expr {$core_top - [height $reorder_result]}]
put $reorder_result [expr {$core_right - [width $reorder_result]}] $y R0
set y [on_track [expr {$y - $halo - [height $reorder_flags]}] down]
put $reorder_flags [expr {$core_right - [width $reorder_flags]}] $y R0

# records along the south edge, pins facing the array
set x $core_left
foreach name $macros(record_west) {
    put $name $x $core_bottom MY
    set x [expr {$x + [width $name] + $channel}]
}
set west_records_end $x

# bus band
set band_width $pins(bus_band_width)
set band_left [expr {max($core_left + $pins(bus_band_centre) * $core_width - $band_width / 2, $west_records_end + $halo)}]
set band_right [expr {$band_left + $band_width}]

# A record that would stand closer to the east edge than the keep-out
# moves flush with it, so that no short rows are left beside it.
set x [expr {$band_right + $channel}]
foreach name $macros(record_east) {
    if {$core_right - ($x + [width $name]) < $macros(edge_keepout)} {
        set x [expr {$core_right - [width $name]}]
    }
    put $name $x $core_bottom R0
    set x [expr {$x + [width $name] + $channel}]
}

# The band must be clear of every macro and of the channels in front of the
# north-west and north-east pairs.
dict for {name box} $placed {
    lassign $box left bottom right top orientation
    set reach_left [expr {$orientation eq "R0" ? $left - $channel : $left}]
    set reach_right [expr {$orientation eq "MY" ? $right + $channel : $right}]
    if {$reach_right > $band_left && $reach_left < $band_right} {
        error [format "%s with its channel (x %.2f to %.2f) reaches into the bus band (x %.2f to %.2f)" $name $reach_left $reach_right $band_left $band_right]
    }
}

set report [open $reports/macros.txt w]
dict for {name box} $placed {
    puts $report "$name [format {%.3f %.3f %.3f %.3f} {*}[lrange $box 0 3]] [lindex $box 4]"
}
puts $report [format "bus_band %.3f %.3f" $band_left $band_right]
close $report

# pins
proc track {layer coordinate} {
    global block dbu
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
        set lines [$grid getGridX]
    } else {
        set lines [$grid getGridY]
    }
    set first [lindex $lines 0]
    set step [expr {[lindex $lines 1] - $first}]
    set index [expr {round(($coordinate * $dbu - $first) / double($step))}]
    expr {double($first + $index * $step) / $dbu}
}

proc pin_at {name layer side offset} {
    global die_width die_height
    set along [track $layer $offset]
    switch $side {
        north { set location [list $along $die_height] }
        south { set location [list $along 0] }
        west { set location [list 0 $along] }
        east { set location [list $die_width $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# Pins are spread evenly over a stretch of one edge, the layers taken in
# turn, and each layer must keep two tracks between its pins.
proc spread_pins {names side layers from to} {
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    foreach layer $layers {
        set pitch [um [[[ord::get_db_tech] findLayer $layer] getPitch]]
        if {$step * [llength $layers] < 2 * $pitch} {
            error [format "%d pins on the %s edge from %.2f to %.2f um leave %s under two tracks apart" $count $side $from $to $layer]
        }
    }
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        pin_at $name $layer $side [expr {$from + ($index + 0.5) * $step}]
        incr index
    }
}

proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# bus: bit i of both ends at one x, west to east, M5 and M7 in turn
set step [expr {$band_width / 288.0}]
for {set bit 0} {$bit < 288} {incr bit} {
    set layer [lindex $pins(bus_layers) [expr {$bit % 2}]]
    set x [expr {$band_left + ($bit + 0.5) * $step}]
    pin_at "bus_in\[$bit\]" $layer south $x
    pin_at "bus_out\[$bit\]" $layer north $x
}

# ray port, west edge between the south-west record and the stash pair
set ray [concat ray_valid ray_ready [bits ray_origin 96] [bits ray_direction 96] [bits ray_tmin 32] \
             [bits ray_tmax 32] [bits ray_tag 12] [bits ray_instance 16]]
set from [expr {[lindex [dict get $placed [lindex $macros(record_west) 0]] 3] + $halo}]
set to [expr {[lindex [dict get $placed $stash_tag] 1] - $halo}]
spread_pins $ray west $pins(horizontal_layers) $from $to

# result port, east edge below the reorder pair
set result [concat res_valid res_ready [bits res_origin 96] [bits res_inv_direction 96] [bits res_tmin 32] \
                [bits res_tmax 32] [bits res_hit 4] [bits res_order 8] [bits res_tag 12]]
set from [expr {$core_bottom + $pins(corner_keepout)}]
set to [expr {[lindex [dict get $placed $reorder_flags] 1] - $halo}]
spread_pins $result east $pins(horizontal_layers) $from $to

# L1 ports, south edge east of the records
set l1 [concat l1_req_valid l1_req_ready [bits l1_req_addr 40] [bits l1_req_id 6] l1_rsp_valid l1_rsp_ready \
            [bits l1_rsp_id 6] [bits l1_rsp_beat 2] [bits l1_rsp_data 256]]
set from [expr {[lindex [dict get $placed [lindex $macros(record_east) end]] 2] + $halo}]
set to [expr {$core_right - $pins(corner_keepout)}]
spread_pins $l1 south $pins(vertical_layers) $from $to

# North edge. The scan pins go in chain order from west to east, so that
# each chain, stitched in a strip of the core, ends near its own pins.
proc scan_pairs {first last} {
    set names {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}
set half [expr {$scan(clk_chains) / 2}]
set west_north [concat clk rst_n scan_en [scan_pairs 0 [expr {$half - 1}]]]
set from [expr {[lindex [dict get $placed $stash_ray] 2] + $channel}]
spread_pins $west_north north $pins(vertical_layers) $from [expr {$band_left - $halo}]
set east_north [concat [scan_pairs $half [expr {$scan(clk_chains) - 1}]] pclk presetn apb_psel apb_penable apb_pwrite \
                    [bits apb_paddr 12] [bits apb_pwdata 32] [bits apb_prdata 32] apb_pready apb_pslverr \
                    [scan_pairs $scan(clk_chains) $scan(clk_chains)]]
set to [expr {[lindex [dict get $placed $reorder_result] 0] - $channel}]
spread_pins $east_north north $pins(vertical_layers) [expr {$band_right + $halo}] $to

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on the edge"
    }
}

save_stage 2_macros
