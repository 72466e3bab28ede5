# Static drop of the grade's layout with the M8 and M9 straps as built and
# with either made ideal, to find how much of each rail's drop the straps
# above M7 can take.
source flow/config.tcl
set platform $design(platform)
foreach vt $design(vts) {
    foreach pattern {AO_%sVT_TT_nldm_211120.lib.gz INVBUF_%sVT_TT_nldm_220122.lib.gz OA_%sVT_TT_nldm_211120.lib.gz
                     SEQ_%sVT_TT_nldm_220123.lib SIMPLE_%sVT_TT_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt]
    }
}
foreach macro $design(macros) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
read_spef $::env(PROBE_SPEF)
set_power_activity -global -activity 0.1 -duty 0.5

# sheet resistance in ohms and via resistance, as the sign-off's drop
# analysis sets them; M8 and M9 take the M7 figures
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
          M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
set tech [ord::get_db_tech]
set block [ord::get_db_block]

# The pins on M8 and M9 become plain straps, and only the M9 shapes feed the
# net, as a top grid on M9 would.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    set sources {}
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
                if {[$layer getName] eq "M9"} {
                    lappend sources [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $pin
        }
    }
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach source $sources {
        odb::dbBox_create $pin {*}$source
    }
    $pin setPlacementStatus FIRM
}

set out [open $::env(PROBE_OUT) w]
foreach case {built m8_ideal m8_m9_ideal} {
    dict for {layer value} $ohms {
        if {($case ne "built" && $layer in {M8 V8}) || ($case eq "m8_m9_ideal" && $layer eq "M9")} {
            set value 1e-6
        }
        [$tech findLayer $layer] setResistance $value
    }
    foreach net {VDD VSS} {
        set_pdnsim_net_voltage -net VDD -voltage 0.7
        set_pdnsim_net_voltage -net VSS -voltage 0
        analyze_power_grid -net $net -voltage_file $::env(PROBE_OUT).$case.$net.csv
        set worst 0
        set file [open $::env(PROBE_OUT).$case.$net.csv]
        gets $file
        while {[gets $file line] >= 0} {
            set volts [lindex [split $line ,] end]
            set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
            if {$drop > $worst} {
                set worst $drop
            }
        }
        close $file
        puts $out [format "%-12s %s worst drop %.2f mV (%.2f%%)" $case $net [expr {$worst * 1000}] [expr {$worst / 0.007}]]
        flush $out
    }
}
close $out
