set corners {ss}
source eco/layout/session.tcl
source eco/change2/layout/config.tcl
read_db $change2(start)

# cells, places and nets of the start layout
set file [open $build/start.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $file [list cell [$inst getName] {*}[cell_record $inst]]
}
foreach net [signal_nets] {
    puts $file [list net [$net getName] [wire_signature $net] {*}[net_pins $net]]
}
close $file
