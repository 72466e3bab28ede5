set corners {ss ff}
source eco/layout/session.tcl
source eco/change2/layout/config.tcl
read_db $change2(start)
source $platform/setRC.tcl
hook open
read_start
set ::clock_tree_built 1
read_constraints $change2(constraints)/func.sdc
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $routing(signal) -clock $routing(clock)

set block [ord::get_db_block]

proc find_one {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] cells match $pattern"
    }
    return [lindex $found 0]
}

# the register that an input pin's net comes from, through buffers and inverters
proc source_register {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [string map {\\ {}} [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# the acknowledge's next-state gate
set register [find_one $change2(register)]
set gate [[[$register findITerm D] getNet] getFirstOutput]
if {$gate eq "NULL"} {
    error "nothing drives the D pin of [$register getName]"
}
set gate [$gate getInst]
set master [[$gate getMaster] getName]
if {![string match AND3x* $master]} {
    error "[$register getName] takes its next state from $master [$gate getName], not from an AND3"
}
set reset_pin ""
set request_pin ""
foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set source [source_register $iterm]
    if {[string match $change2(reset_source) $source]} {
        lappend reset_pin $iterm
    } elseif {[string match $change2(request_source) $source]} {
        lappend request_pin $iterm
    }
}
if {[llength $reset_pin] != 1 || [llength $request_pin] != 1} {
    error "[$gate getName] has [llength $reset_pin] reset inputs and [llength $request_pin] request inputs, one each expected"
}

# rewire
set reset_net [$reset_pin getNet]
set request_net [$request_pin getNet]
set pin [[$reset_pin getMTerm] getName]
$reset_pin disconnect
$reset_pin connect $request_net
puts "edit: [$gate getName] ($master) pin $pin from [$reset_net getName] to [$request_net getName]"

# routing of the two nets whose pins changed
set before [wire_signatures]
global_route -start_incremental
route_nets [list $reset_net $request_net] $reports/edit_drc.rpt

set antennas [check_antennas]
if {$antennas} {
    error "$antennas antenna violations after routing"
}

set moved {}
dict for {name signature} [wire_signatures] {
    if {$name ni [list [$reset_net getName] [$request_net getName]] && [dict exists $before $name]
        && [dict get $before $name] ne $signature} {
        lappend moved $name
    }
}
puts "route: the router moved [llength $moved] other nets"

set file [open $reports/edit.txt w]
puts $file "[$gate getName] $master pin $pin: [$reset_net getName] -> [$request_net getName]"
puts $file "other nets rerouted: [llength $moved]"
foreach name [lsort $moved] {
    puts $file "  $name"
}
close $file

extract_wires 1_edit
report_stage edit

save_stage 1_edit
