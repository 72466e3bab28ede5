source flow/session.tcl
read_db $::env(ECO1_BASE)
source $::env(ECO1_CUT)

set block [ord::get_db_block]
set db [ord::get_db]
set added {}
set created {}
set touched {}

proc one {what found} {
    if {[llength $found] != 1} {
        error "$what: [llength $found] found, one expected"
    }
    return [lindex $found 0]
}

proc net_named {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name is not in the design"
    }
    return $net
}

# flop by register name, whatever suffix synthesis gave it
# The database escapes the brackets of these names, so they are compared
# without the backslashes.
proc register {name} {
    global block flops
    if {![info exists flops]} {
        set flops [dict create]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isSequential]} {
                set plain [string map {\\ {}} [$inst getName]]
                dict lappend flops [lindex [split $plain \$] 0] $inst
            }
        }
    }
    set found {}
    if {[dict exists $flops $name]} {
        set found [dict get $flops $name]
    }
    return [one "register $name" $found]
}

proc output_of {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/QN is open"
    }
    return $net
}

proc driver_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found [$iterm getInst]
        }
    }
    return [one "driver of [$net getName]" $found]
}

proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# A net takes its driver's name with _net added, since the sign-off command's
# netlist reader stops on a cell and a net of one name.
proc new_net {signal} {
    global block created
    set name ${signal}_net
    if {[$block findNet $name] ne "NULL"} {
        error "net $name is already in the design"
    }
    lappend created $name
    return [odb::dbNet_create $block $name]
}

# New cells stay unplaced, so that placement puts them beside their loads.
proc add_cell {master name pins} {
    global block db added touched
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "instance $name is already in the design"
    }
    set inst [odb::dbInst_create $block $cell $name]
    dict for {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master has no pin $pin"
        }
        $iterm connect $net
        dict set touched [$net getName] 1
    }
    lappend added $inst
    return $inst
}

proc move_loads {iterms net} {
    global touched
    if {![llength $iterms]} {
        error "no load to move onto [$net getName]"
    }
    foreach iterm $iterms {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect $net
        dict set touched [$net getName] 1
    }
}

# registers read by the change, all from QN
set request_n [output_of [register u_apb.u_request_sync.second_stage]]
set acknowledge_n [output_of [register u_apb.acknowledge]]
set notice_n [output_of [register u_apb.reset_notice]]
set write_n [output_of [register u_apb.held_write]]
set wdata0_n [output_of [register {u_apb.held_wdata[0]}]]
foreach bit {0 1 2} {
    set select_n($bit) [output_of [register "u_apb.held_select\[$bit\]"]]
}
# QN of the core reset synchronizer's last stage is the reset itself
set reset [output_of [register {u_core_reset.stage[2]}]]

# control register
# Synthesis of the patched RTL names the flop, and the routed flop must carry
# the same name so that the equivalence checks pair the two.
set synth [open $::env(ECO1_SYNTH_NETLIST)]
set names [regexp -all -inline {\\(u_apb\.cache_disable\$\S*)} [read $synth]]
close $synth
set flop_name [one "control flop in $::env(ECO1_SYNTH_NETLIST)" [lsort -unique [lmap {match name} $names {set name}]]]

set acknowledge [register u_apb.acknowledge]
set clock [[$acknowledge findITerm CLK] getNet]
set scan_enable [[$acknowledge findITerm SE] getNet]
set control_n [new_net eco1_control_n]
set control [new_net eco1_cache_disable]
set control_next [new_net eco1_control_next]
# SI holds the scan enable until the chains are stitched
add_cell SDFHx1_ASAP7_75t_L $flop_name [dict create CLK $clock D $control_next QN $control_n SE $scan_enable SI $scan_enable]
add_cell INVx1_ASAP7_75t_L eco1_cache_disable [dict create A $control_n Y $control]

# write of offset 0x014
set select_ends [new_net eco1_select_ends]
set control_selected [new_net eco1_control_selected]
set request_write [new_net eco1_request_write]
set write_control_n [new_net eco1_write_control_n]
set write_control [new_net eco1_write_control]
add_cell NOR2x1_ASAP7_75t_L eco1_select_ends [dict create A $select_n(2) B $select_n(0) Y $select_ends]
add_cell AND3x1_ASAP7_75t_L eco1_control_selected [dict create A $notice_n B $select_n(1) C $select_ends Y $control_selected]
add_cell NOR2x1_ASAP7_75t_L eco1_request_write [dict create A $request_n B $write_n Y $request_write]
add_cell NAND3x1_ASAP7_75t_L eco1_write_control_n [dict create A $control_selected B $acknowledge_n C $request_write Y $write_control_n]
add_cell INVx1_ASAP7_75t_L eco1_write_control [dict create A $write_control_n Y $write_control]
add_cell AOI221x1_ASAP7_75t_L eco1_control_next [dict create A1 $write_control A2 $wdata0_n B1 $write_control_n B2 $control_n C $reset Y $control_next]

# read data bit 0
# The 1.0 read multiplexer gives 0 for select 5, so the control bit is ORed in.
set answer [register {u_apb.answer_data[0]}]
set answer_old [[$answer findITerm D] getNet]
set answer_next [new_net eco1_answer_data0]
add_cell AO21x1_ASAP7_75t_L eco1_answer_data0 [dict create A1 $control_selected A2 $control B $answer_old Y $answer_next]
move_loads [list [$answer findITerm D]] $answer_next

# address decode
# paddr[4] reaches the decode as paddr[4] & (paddr[3] | !paddr[2]), which
# reads select 5 as select 1, valid and writable. The held select keeps the
# real bit.
proc port_buffer_output {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set buffer [[one "load of port $port" [loads_of [$bterm getNet]]] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "port $port drives [$buffer getName], not a buffer"
    }
    return [[$buffer findITerm Y] getNet]
}
set paddr2 [port_buffer_output {apb_paddr[2]}]
set paddr3 [port_buffer_output {apb_paddr[3]}]
set paddr4 [port_buffer_output {apb_paddr[4]}]

set held_load [[register {u_apb.held_select[2]}] findITerm D]
for {set depth 0} {[$held_load getNet] ne $paddr4} {incr depth} {
    set buffer [driver_of [$held_load getNet]]
    if {$depth > 8 || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "the held select bit 2 is not reached from paddr\[4\] through buffers"
    }
    set held_load [$buffer findITerm A]
}
set decode_loads [lsearch -all -inline -not -exact [loads_of $paddr4] $held_load]

set paddr2_n [new_net eco1_paddr2_n]
set decode_paddr4 [new_net eco1_paddr4]
add_cell INVx1_ASAP7_75t_L eco1_paddr2_n [dict create A $paddr2 Y $paddr2_n]
add_cell OA21x2_ASAP7_75t_L eco1_paddr4 [dict create A1 $paddr3 A2 $paddr2_n B $paddr4 Y $decode_paddr4]
move_loads $decode_loads $decode_paddr4

# lookup
# The cut nets come from the signatures and proofs of eco/find_cut.py. While
# the cache is disabled their loads must see found_state as {busy, busy},
# where busy = found_state[0] | (found_state[1] & found_readers): a valid line
# with no readers turns invalid and is taken, and every other valid or
# pending line turns stale and waits for its lock. busy itself keeps its
# value. The two bits and the STALE decode lie on the lookup's long paths
# and keep their 1.0 loads, so the edit takes the copies of the bits behind
# their buffers and the NOR of the STALE decode instead.
foreach role {found_state1 found_state0 found_busy found_stale not_stale found_state1_copy found_state0_copy} {
    set net [net_named $cut($role)]
    set driver [driver_of $net]
    if {[$driver getName] ne $cut($role,driver)} {
        error "$role $cut($role) is driven by [$driver getName], not by $cut($role,driver)"
    }
    set found($role) $net
}
foreach bit {found_state1 found_state0} {
    set copy [driver_of $found(${bit}_copy)]
    if {[[$copy findITerm A] getNet] ne $found($bit)} {
        error "[$copy getName] does not buffer $bit"
    }
}
set nor [driver_of $found(not_stale)]
if {![string match NOR2* [[$nor getMaster] getName]] || [[$nor findITerm B] getNet] ne $found(found_stale)} {
    error "[$nor getName] is not the NOR of found_stale"
}
set state1_loads [loads_of $found(found_state1_copy)]
set state0_loads [loads_of $found(found_state0_copy)]
set not_stale_loads [loads_of $found(not_stale)]

# not_stale & !(disable & busy)
set stale_n [new_net eco1_stale_n]
set not_stale [new_net eco1_not_stale]
add_cell INVx1_ASAP7_75t_L eco1_stale_n [dict create A $found(not_stale) Y $stale_n]
add_cell AOI21x1_ASAP7_75t_L eco1_not_stale [dict create A1 $control A2 $found(found_busy) B $stale_n Y $not_stale]
move_loads $not_stale_loads $not_stale

# disable ? busy : bit
# busy covers found_state[0], so its copy needs no select term.
set state1 [new_net eco1_found_state1]
set state0 [new_net eco1_found_state0]
add_cell AO22x1_ASAP7_75t_L eco1_found_state1 [dict create A1 $control_n A2 $found(found_state1_copy) B1 $control B2 $found(found_busy) Y $state1]
add_cell AO21x1_ASAP7_75t_L eco1_found_state0 [dict create A1 $control A2 $found(found_busy) B $found(found_state0_copy) Y $state0]
move_loads $state1_loads $state1
move_loads $state0_loads $state0

# record
set report [open $reports/edit.txt w]
puts $report "cells_added [llength $added]"
foreach inst $added {
    puts $report "cell [$inst getName] [[$inst getMaster] getName]"
}
# 1.0 nets whose pins changed, to be routed again
set changed [lsort [lmap net [dict keys $touched] {expr {$net in $created ? [continue] : $net}}]]
puts $report "nets_created [llength $created]"
puts $report "nets_changed [llength $changed]"
foreach net $changed {
    puts $report "net $net"
}
foreach {name iterms} [list found_state1 $state1_loads found_state0 $state0_loads not_stale $not_stale_loads paddr4 $decode_loads] {
    puts $report "cut $name [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]"
}
close $report

save_stage 1_edit
write_verilog $build/1_edit.v
